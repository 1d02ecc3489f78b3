# Formal proofs with SymbiYosys, run outside CI

FORMAL_BUILD  = $(BUILD)/formal
FORMAL_LIMIT ?= 900
PROOFS        = reader_frames tx_fifo
PROOF_CASES   = reader_drops_eof reader_keeps_cut_frame fifo_read_ignores_peer_reset fifo_short_reset

.PHONY: proofs proof-cases

proofs: $(addprefix $(FORMAL_BUILD)/,$(addsuffix .log,$(PROOFS)))

# Every task must end in PASS. A failed, undecided or crashed task, or a run past the
# limit, leaves sby with a nonzero code and no log behind.
$(FORMAL_BUILD)/%.log: formal/%.sby $(wildcard formal/*.sv) design.json
	@mkdir -p $(FORMAL_BUILD)
	FORMAL_RTL=$(abspath rtl) timeout $(FORMAL_LIMIT) sby -f -j 4 --prefix $(FORMAL_BUILD)/$* $< \
	  > $@.tmp 2>&1 || (grep -v 'engine_.*: ##' $@.tmp | tail -30; exit 1)
	! grep 'DONE (' $@.tmp | grep -v 'DONE (PASS, rc=0)'
	mv $@.tmp $@
	@grep -h 'DONE (\|Elapsed clock' $@

# Bad inputs
# Each case runs a proof on a patched copy of the RTL, or a task with a weaker assumption,
# and must fail it on an assertion. A crash or a time-out of the case is not the failure
# we ask for, so it stops make.
define proof_case
	rm -rf $(basename $@)
	mkdir -p $(basename $@)
	cp -r rtl $(basename $@)/
	$(if $(filter %.patch,$<),patch -s -p1 -d $(basename $@) < $<)
	FORMAL_RTL=$(abspath $(basename $@)/rtl) timeout $(FORMAL_LIMIT) sby -f -j 4 \
	  --prefix $(basename $@)/run formal/$(1).sby $(2) > $@.tmp 2>&1; test $$? -eq 2 \
	  || (grep -v 'engine_.*: ##' $@.tmp | tail -30; exit 1)
	grep -q 'DONE (FAIL, rc=2)' $@.tmp
	mv $@.tmp $@
	@grep -h -m1 'Assert failed' $@
endef

proof-cases: $(addprefix $(FORMAL_BUILD)/cases/,$(addsuffix .log,$(PROOF_CASES)))

$(FORMAL_BUILD)/cases/reader_%.log: tests/cases/reader_%.patch formal/reader_frames.sby formal/reader_frames.sv design.json
	$(call proof_case,reader_frames,prove)

$(FORMAL_BUILD)/cases/fifo_%.log: tests/cases/fifo_%.patch formal/tx_fifo.sby formal/tx_fifo.sv design.json
	$(call proof_case,tx_fifo,frames)

# A read side reset over two write clock edges only
$(FORMAL_BUILD)/cases/fifo_short_reset.log: formal/tx_fifo.sby formal/tx_fifo.sv design.json
	$(call proof_case,tx_fifo,short_reset)
