R04: scan chains and the scan shift simulation
==============================================

The stitch stage (``flow/scripts/stitch.tcl``) ran on copies of both placed
levels at commit ``1b1a955`` with the stitch script of ``171f659``, and
``scripts/scan_sim.py`` simulated every chain of the stitched netlists in
Icarus, with the platform's cell models and our macro models. The top's run
includes the four partition netlists and starts the four phases from the phase
generator with ``test_mode`` high and ``clk`` at 400 MHz.

Flip-flops are grouped by the clock they trace back to, each group is cut by x
into slices of equal count, and each chain walks out through one half of its
slice and back through the other, so that it ends near its ports. No cell moves.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length
     - parity
     - estimated wire
   * - ``maia_quad``
     - 0 to 7, ``clk``
     - 593 each
     - 1
     - 1,239 to 1,490 um
   * - ``maia_bisr``
     - 0 to 2, core clock
     - 1,059, 1,060, 1,059
     - 1, 0, 1
     - 1,715 to 2,703 um
   * - ``maia_bisr``
     - 3, register port clock
     - 34
     - 0
     - 517 um
   * - ``maia_bisr``
     - 4 to 7, reset register of quadrant 0 to 3
     - 1 each
     - 1
     - 142 to 547 um

.. list-table::
   :header-rows: 1

   * - simulation
     - result
     - time
   * - ``maia_quad``, 1,283 shift cycles, shift, one capture, shift
     - pass
     - 141 s
   * - ``maia_bisr`` with four partitions, 2,217 cycles, four phases
     - pass
     - 1,257 s
   * - ``maia_quad`` with one SI moved to another flop
     - fails: "the outputs fit 592 flops with parity 0"
     - 131 s

After the capture the check only requires that every chain still shifts, and
counts the flops that changed (28 to 319 a chain) and that captured an unknown
(0 to 90). It does not check the captured values themselves.

The stitched partition showed that the func constraints gave ``scan_out`` the
whole period outside (1 ns), which left -296.5 ps at the last hop of each chain.
The func scan ports now have 500 ps outside at the top and 600 ps at the
partition, and the partition's abstract is written from the stitched database,
so the top's ``scan_out[39:8]`` are timed and the stage gate no longer needs to
excuse them. The top then placed at +24.2 ps (worst path ``scan_in[13]`` to
``u_quad0/scan_in[5]``, 200 um of wire from the south edge), with five slew
violations of up to 60 ps on ``scan_in`` ports. Port buffers are inserted in
the clock tree stage (R05), which the top has not reached yet.

Not checked: timing and hold of the chains after the clock tree, and the
captured values.
