r13: release run of 1.1 with a lost own check
=============================================

This run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
8afd8ca, meant as the release run of 1.1. It rebuilt release 1.0 in ``build/frozen`` (DEF
and netlist MD5 equal to r11's) and the ECO to GDS, with the same final DEF and netlist as
r12 (equal MD5). The sign-off command gave SIGNOFF PASS under the release bars in 90
minutes, and the make run ended with ``signoff: 0 failed``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 510 s
   PASS  bench        21 of 21 items passed, 1518 s
   PASS  slack        42 of 42 items passed, 2384 s
   PASS  clocks       46 of 46 items passed, 4306 s
   PASS  drc          3 of 3 items passed, 5262 s
   PASS  mutants      2 of 2 items passed, 5402 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ttsw_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found every figure equal to r12's (setup +103.5 ps, hold +6.8 ps,
155.1 mW, 66,838 um2, FIFO peak 2). Reading the own checks, we found this line where the
skew table should have been:

.. code-block:: text

   make[1]: Nothing to be done for 'skew-table'.

The rule of ``make skew-table`` had been lost from the Makefile when the DRC draws were
added (ec9f0ab), after r12 had run it. Because the target was declared phony, make took
the missing rule as a target with nothing to do and passed it, so the receive and transmit
spreads, the clock skew and the insertion delays were not measured in this run. The run
was therefore not taken as the release. Commit 3e18891 restores the rule and takes the own
checks off ``.PHONY``, so that a lost rule stops make (seen on a copy of the Makefile
without the rule: ``No rule to make target 'skew-table'``). Run r14 repeats the release
run on that commit.

The DRC draws and the hand-off of this build were started and stopped after a few
minutes, when the run was set aside. Nothing else was checked on it.
