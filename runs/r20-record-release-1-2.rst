r20: record run of release 1.2
==============================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
e83d3d1. make built release 1.1 from commit 3e18891 as the frozen reference (final DEF
MD5 3f476d02, as in r14, r15 and r19). It then took the tree from gated synthesis to GDS,
ran the sign-off command with every check, and ran the project's own checks. The run took
156 minutes. It wrote its 21 figures into ``runs/signoff.csv`` under ``ttsw_slice``.

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 929 s
   PASS  lvs          7 of 7 items passed, 1313 s
   PASS  coverage     3 of 3 items passed, 1672 s
   PASS  equiv        6 of 6 items passed, 1775 s
   PASS  slack        42 of 42 items passed, 3539 s
   PASS  bench        21 of 21 items passed, 3565 s
   PASS  power        9 of 9 items passed, 3733 s
   PASS  ir           2 of 2 items passed, 4341 s
   PASS  routing      6 of 6 items passed, 4826 s
   PASS  gatesim      24 of 24 items passed, 6317 s
   PASS  clocks       46 of 46 items passed, 6502 s
   PASS  drc          3 of 3 items passed, 8077 s
   PASS  mutants      2 of 2 items passed, 8103 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ttsw_slice: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the run's folder. The lock is checked by CI and
by ``signoff lock`` in the working tree (LOCK PASS). The goals check held the logic power
to 34.0 mW, the outline to 67,000 um2, the line rate to 100 and the receive FIFO peak to
its bound. The frozen check held the pins, their order and the outline to release 1.1's
layout. ``make frozen-case`` on this build moved ``ahb_haddr[0]`` by 0.456 um in a copy,
and the frozen check failed on it ("1 changes: ahb_haddr[0]").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r14)
     - Release 1.2 (r20)
   * - Setup at SS, func and shift
     - +103.5 ps, +1,790 ps
     - +54.2 ps, +1,792 ps
   * - Hold at FF, func and shift
     - +6.8 ps, +6.8 ps
     - +10.5 ps, +10.5 ps
   * - Hold at the SRAM inputs at FF
     - +6.8 ps
     - +23.4 ps
   * - Logic power on the workload at TT
     - 48.91 mW
     - 31.44 mW
   * - Power on the workload at TT
     - 155.11 mW
     - 137.63 mW
   * - Static IR drop, worst rail
     - 1.55%
     - 1.54%
   * - Synthesized cells, placed cells
     - 124,791, 144,965
     - 101,120, 130,590
   * - Registers, clock gates
     - 31,899, 58
     - 31,899, 654
   * - Die area
     - 66,838 um2
     - 66,838 um2
   * - Mutants, coverage
     - 27 of 30, 20 of 20; 97.1%, 95.8%
     - 27 of 30, 20 of 20; 97.1%, 95.8%

Setup margin fell from +103.5 to +54.2 ps at SS, because the gated branches add the gate's
delay ahead of their buffers. Hold at the SRAM inputs comes from sign-off's timing table
at FF in both modes (1,632 inputs), against the 14.4 ps by which the kit's data pin hold
rises from TT to FF. ``make sram-hold``, our own check of the same figure, has not run on
this build.

Power
-----

``make power-breakdown`` on the run's power check, and ``make idle-power`` on the same
build (the window of ``signoff/ttsw_slice_idle.toml``, with power_mw=134.19):

.. list-table:: mW at TT
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - 1.1 workload
     - 1.2 workload
     - 1.1 idle
     - 1.2 idle
   * - Flops
     - 31.33
     - 17.39
     - 31.51
     - 16.84
   * - Clock tree
     - 13.98
     - 10.41
     - 13.97
     - 10.32
   * - Clock gates
     - 0.02
     - 0.33
     - 0.02
     - 0.31
   * - Gates and multiplexers
     - 3.58
     - 3.31
     - 0.66
     - 0.64
   * - Logic
     - 48.91
     - 31.44
     - 46.17
     - 28.11

Own checks
----------

The own checks ended with ``signoff: 1 failed``. The floorplan check at commit e83d3d1
still held the netlist to 56% +- 1.5% of the core:

.. code-block:: text

   Threshold voltages: 6829 of 130590 cells SLVT (5.2%)
   FAIL: starting utilization is 54.2%, not 56%

The gated netlist fills 54.2% of release 1.1's frozen core, which release 1.2 keeps.
Commit 3c9c4e8 changed the check to hold a frozen core to its size and the netlist's fill to
at most 57.5%. The new check then passed on this build ("filled 54.2%"), and it failed on
a frozen core set 0.27 um short. The other own checks passed. The bump sites matched the
configuration. The skew table met all 31 items at SS and FF and all 38 at TT. The scan
shift of the final netlist, with every gate's test enable on ``test_mode``, passed all 16
chains (31,885 flops, 14,090 cycles). The four-state check found every control output
known after each reset.

.. code-block:: text

   Clock trees at slow (6_final.odb)
   core_clk skew (28040 sinks)             40.7        80  met
   core_clk insertion                     319.6       350  met
   lane1 receive spread                    30.2        60  met
   lane0 transmit spread                   24.2        80  met
   0 of 31 missed

Not run
-------

- The release run, under the release bars, on a clean checkout of the release commit.
- ``make handoff`` with the netlist, SPEF, SDC and Liberty read-backs.
- ``make worst-paths``, ``make gate-enables`` and ``make sram-hold`` on this build. On the
  r17 layout, ``gate-enables`` timed all 2,134 enables in func mode at SS, TT and FF
  (worst hold +52.1 ps at FF).
- The seven extra DRC draws and ``make drc-rest``.
