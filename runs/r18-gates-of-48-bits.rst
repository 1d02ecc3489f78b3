r18: gates of up to 48 bits, and hold kept at the SRAM inputs
==============================================================

Run r18 took the fixes of r17 into a trial layout in a build folder of its own, on commit
dea122a with an SRAM hold margin of 10 ps in the layout constraints. Sign-off's power
check ran on the result. The record run r19 started on a clean checkout of 5b270a8 and
rebuilt the same layout, with the same DEF and netlist (MD5 2bda5a94 and 2c5e1671). It
was stopped after 43 minutes with 11 checks passed, frozen and bench among them, because
the margin proved too small. A first version of ``make sram-hold`` had taken 9.7 ps as
the largest rise of a flop's hold time from TT to FF. Read pin by pin, the kit's data
pins rise by up to 14.4 ps (SDFHx4 RVT), and r17's layout held 8.6 to 11.4 ps at the
bank write data. The layout constraints now keep 15 ps.

.. code-block:: text

   Note: [SEQ-011] module ttsw_slice: 596 clock gates for 15073 bits, of which 0 keep a
   multiplexer; no gate for 248 bits in small sets and 5896 with a late or untimed enable
   Note: [FLOW-040] 101140 cells, 31899 of them registers, area 32308.4
   [INFO CTS-0901]  Latency 250.1 - 279.2 ps, skew 29.1 ps, largest slew at a register 37.7 ps

Placement missed setup by 2.7 ps on one path, and the tree's repair closed it. After the
tree core_clk had +23.0 ps of setup at SS. The repair after routing changed nothing, with
+23.3 ps at SS and +2.7 ps of hold at FF. That hold figure includes the 10 ps then kept
at the SRAM inputs.

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.1 (r16)
     - r17, 2,076 gates
     - r18, 596 gates
   * - Flops
     - 31.33
     - 17.43
     - 17.39
   * - Clock tree
     - 13.98 (1,876 cells)
     - 12.19 (3,289)
     - 10.29 (2,479)
   * - Clock gates
     - 0.02 (58)
     - 1.30 (2,134)
     - 0.34 (654)
   * - Gates and multiplexers
     - 3.58
     - 3.01
     - 3.27
   * - Logic
     - 48.91
     - 33.94
     - 31.29

With a quarter of the gates, the gates' clock pins saved 0.96 mW and the tree 1.90 mW.
The flops stayed where they were, because the same bits are gated by the same enables.
The logic goal of 34.0 mW is met by 2.7 mW. The plan had expected 29.2. Most of the
difference is the tree, which still draws 10.3 mW for 15,102 ungated flops, 654 gates and
20 SRAMs. The largest ungated groups are the transmit and receive FIFO storage (3.69 mW
of flops) and the crossbar's bank data registers.

Not run here: timing, clocks, DRC and the rest. The layout of the record run differs
from this one by the hold buffers at the SRAM inputs.
