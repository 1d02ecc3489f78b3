r06: scan shift and the four-state check
========================================

Two checks of our own were run for the first time: the scan shift simulation on the
placed netlist of a clean CI build (RTL of commit 415f989, six banks), and the four-state
simulation of the RTL after each reset.

The chain trace and the shift agreed on every chain, with no wrong bit over five
patterns (zeros, a walking one, ones, alternating bits, zeros) and all 30,492 scan
flops on a chain. The chains invert where their last flop's QN drives ``scan_out``
directly.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - At ``scan_out``
   * - 0 to 3
     - lane receive clocks
     - 805
     - inverted
   * - 4
     - ``tx_clk`` (falling-edge flops first)
     - 556
     - true
   * - 5
     - ``hclk``
     - 91
     - inverted
   * - 6 to 15
     - ``core_clk``
     - 2,662 or 2,663
     - alternating

The four-state check failed on the RTL: ``ring_tx_first`` and ``ring_tx_last`` were
unknown from the release of the core reset to the end of the run, in 44,515 samples.

.. code-block:: text

   ring_tx_first is unknown at 102.0 ns
   ring_tx_last is unknown at 102.0 ns

Both came from the head of the ring egress prefetch buffer, whose storage has no reset,
while ``ring_tx_valid`` was low. They are now gated by valid, and the check passes
(every control output known from 102.0 ns to 4,553.4 ns). A neighbour that samples
``first`` without ``valid`` would have seen a random frame start.

Each check was seen to fail on a bad input: a flop's scan enable tied low (``scan_out``
unknown after the flush), a cut link (the trace stops after 100 flops and 456 flops are
on no chain), two flops swapped across edges (554 flops measured for 556 stitched), and
an unreset FIFO level in a scratch copy of the RTL. One bad input was not caught: an
unreset register behind a ``case`` whose default arm sets it anyway while the reset is
unknown.

Not checked: scan shift at the slow corner with delays (the simulation has none), and
the netlist after the clock tree.
