r16: power of release 1.1, on the workload and idle
===================================================

Release 1.2 is a power job, so we first took release 1.1's power apart. Sign-off's power
check (``--only power``) ran on the r15 rebuild of commit 3e18891. That layout has the
same DEF and netlist as r14 (MD5 3f476d02 and f6aa1a75). The check ran once on the whole
workload run and once on its idle stretch. ``make power-1.1`` repeats both from the
commit, and ``make power-breakdown`` gives the tables.

The idle stretch is the window of ``signoff/ttsw_slice_idle.toml``, from 38,900 to
40,250 ns of the workload run. ``make idle-window`` ran the workload in the simulator
with a probe of the pins beside the locked bench (BENCH PASS). It found the last
non-idle lane word or ring beat at 38,757.1 ns and the end of the run at 40,298.2 ns.
Only the register reads that check the counters happen in that window.

.. code-block:: text

   figures: power_mw=155.11                      (workload, 40,298 ns)
   figures: power_mw=152.24                      (idle, 1,350 ns)
   note: activity is counted from 38900 to 40250 ns of the run's 40298.2

.. list-table:: Release 1.1 at TT, mW (``power_mw - macro_power_mw`` is the logic)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - Workload
     - Idle
   * - Flops
     - 31,899
     - 31.33
     - 31.51
   * - Clock tree
     - 1,876
     - 13.98
     - 13.97
   * - Gates and multiplexers
     - 111,132
     - 3.58
     - 0.66
   * - Clock gates
     - 58
     - 0.02
     - 0.02
   * - Logic
     -
     - 48.91
     - 46.17
   * - SRAMs, Liberty and the per-macro figures
     - 20
     - 106.20
     - 106.08
   * - Total (``power_mw``)
     -
     - 155.11
     - 152.24

With no traffic the logic draws 94% of its workload power. The clock reaches all 31,899
flops and their tree at every edge, and only the gates and multiplexers fall quiet.
By unit, the lane egresses' flops draw 11.75 mW, the ring port's 3.58, the crossbar's
3.11, the receive ports' 3.01, the transmit FIFOs' 2.67, the compression master's 2.25
and the VL engines' 2.19. The plan's Power section builds the gating plan on these
figures.

Not run: every other check. The layout is the one that r14 signed off.
