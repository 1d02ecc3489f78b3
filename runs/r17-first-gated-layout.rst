r17: first gated layout
=======================

Run r17 took release 1.1's RTL through synthesis with clock gates inferred (commit
d5ad3cc), ``make final`` and sign-off's ``--only power`` and
``--only slack,clocks,electrical`` checks. It used a build folder of its own, not a
clean checkout, and it is a trial.

Synthesis
---------

.. code-block:: text

   Note: [SEQ-011] module ttsw_slice: 2076 clock gates for 15073 bits, of which 0 keep a
   multiplexer; no gate for 248 bits in small sets and 5896 with a late or untimed enable
   Note: [FLOW-040] 102698 cells, 31899 of them registers, area 32687.2; the clock of 1067 ps
   is met with 15 ps to spare
   gate_test_enable: 2076 clock gates moved onto test_mode, 58 already on it

Release 1.1's RTL gave 124,811 cells without gates. The locked bench passed all twelve
runs on the synthesized gated netlist in the four-state simulator, from X, with the enable
probe beside it. ``make enable-activity ENABLE_TESTS=all`` now runs the same. On the workload the enables
were open in 13.4% of the cycles, weighted by bits. 528 gates never opened on the
workload, and 204 never opened in any run. Those 204 hold the TT queue entries that no
run reaches and three compression master slots. The placed netlist is equivalent to the
RTL (``make equiv``: EQUIVALENT, exit 0, with the gates followed by synthesis's hints).

Placement
---------

The first placement missed setup by 165.6 ps on 86 endpoints, all of them ring outputs:

.. code-block:: text

   output1491/Y (BUFx2_ASAP7_75t_L)   108.80  483.57 ^
   ring_tx_data[24] (out)              238.73  722.30 ^
                                               -165.63   slack (VIOLATED)

Global placement had put the port buffer of ``ring_tx_data[24]`` at the die's north-east
corner, 260 um from its pin. Without the hold multiplexers the ring egress prefetch had
moved west, from x = 199 to 70 um, and the buffers followed their drivers. Each port
buffer now stands beside its pin before global placement (commit 898f03d). The same
netlist then gave +12.1 ps after placement and +9.5 ps at SS after the trees.

Trees and routing
-----------------

.. code-block:: text

   [INFO CTS-0901]  Latency 249.6 - 283.2 ps, skew 33.6 ps, largest slew at a register 38.4 ps

``make clock-report`` on the trees met all 31 items at SS, with core_clk at 35.7 ps of skew
and 315.8 ps of insertion, and the worst transmit spread 44.3 ps (lane 1). The repair
after routing changed nothing (setup +18.9 ps at SS, hold +4.9 ps at FF in the flow's
figures).

Sign-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r14, r16)
     - r17
   * - Setup, func at SS
     - +103.5 ps
     - +169.8 ps
   * - Hold, func at FF
     - +6.8 ps (bank write data)
     - +8.6 ps (bank write data)
   * - slack, electrical
     - PASS
     - PASS, PASS
   * - Logic power, workload at TT
     - 48.91 mW
     - 33.94 mW
   * - Flops
     - 31.33 mW
     - 17.43 mW
   * - Clock tree
     - 13.98 mW (1,876 cells)
     - 12.19 mW (3,289 cells)
   * - Clock gates
     - 0.02 mW (58)
     - 1.30 mW (2,134)
   * - Gates and multiplexers
     - 3.58 mW
     - 3.01 mW

The flops saved 13.9 mW, close to the plan's 13.3. The tree saved only 1.8 mW of the 6.4
that the plan expected. The tree builder put a BUFx4f or BUFx6f behind 2,083 of the 2,134
gates (review row G1), and those buffers drew 1.16 mW. The gates' own clock pins drew
1.30 mW. The goal of 34.0 mW was met by 0.06 mW.

Two fixes went into the next run. One was up to 48 bits behind a gate, which gave 596
gates for the same enables (commit dea122a). The other was a hold margin at the SRAM
inputs: FF hold there was 8.6 ps. The kit's flop hold times rise by up to 14.4 ps on the
data pin from TT to FF (``make sram-hold``), and the macros have no FF view.

Not run: the clocks check. It was stopped after 50 minutes to free the machine for r18,
so the gated trees of r17 were not judged by sign-off. Neither were DRC, LVS, the bench
on the netlists, or the idle power.
