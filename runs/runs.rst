Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and the
specified uncertainty. WNS and TNS are of ``core_clk``, the clock that binds; hold is
before any clock tree up to r04, and at FF after the tree's repair from r05 on, the worst
of both modes. From r07 on the figures are sign-off's, with extracted parasitics, and DRC
counts the markers beyond the rules that stock blocks break, in the windows that sign-off
draws. Area is the standard-cell area with macros.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 10 10 10 8 10

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - First full RTL, 8 banks, compression master stubbed
     - global route
     - -404
     - -126.9
     - -10
     - 97
     - not run
     - 34,903
   * - r02
     - Clock gates inferred by synthesis (not adopted)
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not run
     - 34,648
   * - r03
     - Timing repair through placement, six-bank wall
     - global route
     - +39
     - 0
     - -10
     - 67
     - not run
     - 37,298
   * - r04
     - Pin channels and mouths kept free, density 0.50, M6 reserve 20%
     - global route
     - +35
     - 0
     - -10
     - 0
     - not run
     - 37,332
   * - r05
     - Clock trees of SLVT buffers, SRAM clocks on the register tree, lane drivers,
       repair at SS and FF
     - clock tree, global route
     - +23
     - 0
     - +13
     - 0
     - not run
     - 37,815
   * - r06
     - Scan shift of the placed netlist, four-state check of the RTL
     - simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - r07
     - First detailed route, GDS and whole sign-off run
     - sign-off
     - +27
     - 0
     - -12
     - 0
     - 0
     - 37,730
   * - r08
     - Reset bypass, port buffers, supply mesh, transmit skew
     - sign-off
     - +68
     - 0
     - +3.5
     - 0
     - 0
     - 37,935
   * - r09
     - Transmit budget in the layout, repair after routing
     - sign-off (slack, electrical)
     - +116
     - 0
     - +4.0
     - 0
     - not run
     - 37,945
   * - r10
     - Closure at the limits, clean checkout, recorded
     - sign-off
     - +103
     - 0
     - +8.3
     - 0
     - 0
     - 38,358
   * - r11
     - Release 1.0, clean checkout, release bars
     - sign-off, release
     - +103
     - 0
     - +8.3
     - 0
     - 0
     - 38,358
   * - r12
     - Release 1.1 ECO, clean checkout, recorded
     - sign-off
     - +104
     - 0
     - +6.8
     - 15
     - 0
     - 38,829
   * - r13
     - Release run of 1.1 on 8afd8ca, skew table skipped by a lost rule (not taken)
     - sign-off, release
     - +104
     - 0
     - +6.8
     - 15
     - 0
     - 38,829
   * - r14
     - Release 1.1, clean checkout of 3e18891, release bars
     - sign-off, release
     - +104
     - 0
     - +6.8
     - 15
     - 0
     - 38,829
   * - r15
     - DRC of the release layout, rebuilt from 3e18891, with eight draws and the stand-in
     - DRC
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0
     - 38,829
   * - r16
     - Power of release 1.1 on the workload and idle (r15 layout)
     - power only
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 38,829
   * - r17
     - First gated layout, 2,076 gates; port buffers at their pins
     - sign-off, power and slack
     - +170
     - 0
     - +8.6
     - not read
     - not run
     - not read
   * - r18
     - Gates of up to 48 bits (596), SRAM hold 10 ps in layout
     - sign-off, power
     - +23 (flow)
     - 0
     - +2.7 (flow)
     - not read
     - not run
     - not read
   * - r19
     - Record run on 5b270a8, stopped: SRAM hold margin too small
     - sign-off, 11 checks
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
   * - r20
     - Record run of release 1.2, clean checkout of e83d3d1
     - sign-off, record
     - +54
     - 0
     - +10.5
     - not read
     - 0
     - 37,484
   * - r21
     - Record run of release 1.2 with the mends at the pins, clean checkout of 6d3602e
     - sign-off, record
     - +49
     - 0
     - +7.2
     - 63
     - 0
     - 37,400

``signoff.csv`` holds the main figures of the recorded runs, written by ``signoff run
--record``: r12 for release 1.1 (``ttsw_slice_eco``) and r21 for release 1.2
(``ttsw_slice``, which replaced r20's rows). Each later sign-off run of a
configuration compares its figures with its rows.
