R02: maia_bisr placed
=====================

Commit ``cfd6110`` with the gate's allowance for the partitions' untimed
``scan_out``, ``make place-bisr NUM_CORES=6``: the top synthesized with the four
partitions as black boxes, then floorplanned and placed against the abstract of
the placed partition (R01). Timing is at SS in ``func``, ideal clocks and
placement parasitics, so it is an estimate.

.. image:: R02_bisr_place.png
   :width: 600

The first placement of the top stopped in the stage gate on 32 unconstrained
endpoints, ``scan_out[39:8]``. The partitions tie their ``scan_out`` low until
the chains are stitched, so their abstract has no arc to those pins. The gate
now excuses exactly those ports for the top, with the reason in
``flow/maia_bisr/config.mk``, until the partitions' chains exist. The same run
found 14 slew violations of up to 910 ps on ``test_mode``, which runs to the six
clock multiplexers and was never buffered under case analysis. The flow now
frees ``test_mode`` for repair like ``scan_enable``, and no violation is left.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 565.9 x 233.3 um (2.43:1), partitions 119.0 x 178.2 um, 30.0 um at each end
   * - cells of the top (taps, fill and macros aside)
     - 15,856, of which 3,230 flip-flops and 43 clock gates
   * - SLVT share
     - 13.0% (LVT 29.4%, RVT 57.6%)
   * - WNS, TNS (setup, SS, ``clk``)
     - +101.6 ps, 0
   * - slew, capacitance, fanout violations
     - 0 (14 on ``test_mode`` before the fix)
   * - stage gate
     - ``GATE PASS 9 macros``, 32 ``scan_out`` endpoints excused

The worst ``clk`` path comes in from ``fuse_ready`` (550 ps outside) to the fuse
transmitter's skid register, 844.3 ps against 970.0 ps required.

Not run here: hold, routing, the test modes, and timing inside the partitions,
which the abstract hides.
