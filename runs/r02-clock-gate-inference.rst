r02: clock gates inferred by synthesis
======================================

Synthesis of the complete RTL at ``BANKS`` = 8 was run with clock gates inferred from
register enables (ICGx1, at least 8 bits behind a gate), to see what the hold
multiplexers of the storage arrays cost. ASAP7 has no flop with an enable, so every
stored bit that keeps its value needs a multiplexer in front of its flop.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Clock gates
     - Area (um2, with macros)
   * - Enables as multiplexers (r01)
     - 109,515
     - 27,620
     - 58 (instantiated)
     - 34,903
   * - Enables as inferred gates
     - 98,702
     - 29,380
     - 1,846 more
     - 34,648

The inferred gates save about 10,800 cells but almost no area, because a gate costs
about as much as the multiplexers of eight to twenty bits. The 1,846 gates would also
give the clock trees 1,846 gated branches to balance within 80 ps, and each gate's test
enable would have to be joined to ``test_mode`` after synthesis so that scan shift still
clocks every flop.

Decision: no inferred gates for the trial netlist. The instantiated gates of the register
file stay. The question comes back with the clock-tree plan, when the cost of gated
branches in skew can be measured.

The cell counts of this run are from the synthesis report (``FLOW-040``) of a build
outside the repository's build folder. The register count differs from r01 because
r01 had a stub in place of the compression master.
