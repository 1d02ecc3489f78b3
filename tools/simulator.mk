# Simulator of the project's own short testbenches

SIM ?= poppy
SIM_SEED ?= 1

# simulate FILE_LIST,TOP,PLUSARGS
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --timescale 1ns/1ps --threads 4 --build-threads 4 $(3)
