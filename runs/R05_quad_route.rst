R05: maia_quad through clock tree, routing and GDS
==================================================

``make route-quad NUM_CORES=6`` from the stitched partition (placement and
stitch as at commit ``171f659``), with the clock tree, routing and final stages
as committed in ``afb0146`` except for the three fixes listed at the end, which
came after the run. The stage figures are OpenROAD's with our extraction at the end (SS for setup, FF
for hold, one corner a session). ``signoff run --only timing,layout`` then ran
on this layout, from a scratch copy of ``signoff/maia_quad.toml`` with a
``[files]`` table naming ``1_synth.v``, ``11_final.odb`` and ``11_final.gds``.

.. image:: R05_quad_route.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - hold buffers
     - SLVT
   * - tree, before repair
     - +128.5
     - 0
     - -59.1
     -
     -
     - 4,336.0
     - 0
     - 13.4%
   * - after the tree and repair
     - -4.2
     - -4.2
     - +9.8
     -
     -
     - 4,406.0
     - 70.0 um2 (1.59%)
     - 13.1%
   * - global route and repair
     - +24.8
     - 0
     - +3.9
     - 0
     -
     - 4,416.8
     - 78.5 um2 (1.78%)
     - 13.1%
   * - detailed route, extracted
     - +69.8 (SS)
     - 0
     - +4.0 (FF)
     -
     - 0
     - 4,416.8
     - 78.5 um2 (1.78%)
     - 13.1%

The macros are clocked before the registers that drive them, so their 50 ps of
hold costs no buffers: at FF the macros' clock pins see 175.6 to 180.8 ps and
the earliest driving register 181.9 to 186.9 ps. Most hold buffers (686 at the
tree) sit on the scan chains, whose SI pins have no logic in front of them.

Detailed routing took 48 minutes on 6 threads and 13.8 GB, with 7,780, 748,
310, 5 and 0 violations in its five iterations, 242,801 um of wire and 323,428
vias. The worst setup path after extraction runs from ``scan_in[3]`` (600 ps
outside) to the first flop of chain 3, and the worst hold path from
``scan_in[0]`` to ``u_settings.cfg_q[20]``. One slew is 0.94 ps over the 320 ps
limit at ``u_settings.set_q[17]/D``.

Three things went wrong on the way and are fixed in the scripts. Hold repair
after the tree put two HB4xp67 into a scan input path that needs all of its
600 ps, which cost 4.2 ps of setup until global route recovered it. The SDC
took the register nearest the mean clock arrival as every port's reference when
it was read before the parasitics, about 30 ps early, so it is now read after
them. ``scan_enable`` gets the capture budget in the flow so that its paths are
repaired for the test modes (capture at SS on the tree: +233.2 ps setup, +99.0
ps hold through ``scan_enable``, with placement parasitics).

Sign-off on this layout ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - pass, 54 of 54, every mode at SS and FF
     -
   * - placement, grid, macros, routing, corners, sdc, constrained, exceptions
     - pass
     -
   * - antenna
     - N/A
     - ASAP7 has no antenna rules
   * - parasitics
     - fail
     - 41 nets of the rebuilt ``scan_enable`` tree carry no parasitics
   * - power, ir
     - error
     - Yosys refuses the netlist: a leaf buffer of that tree and its net share
       the name ``scan_enable_leaf_<n>``
   * - electrical
     - fail
     - slew 320.9 ps at ``u_settings.set_q[17]/D`` (limit 320), and ``scan_out[0]``
       and ``scan_out[2]`` have no port buffer
   * - clocks
     - fail
     - port skew 88.7 ps against 50 ps: the registers behind the clock gate
       ``u_settings.u_cg`` arrive late, 82 of 274 port registers over

The scripts now name the tree's buffers and nets apart, repair slew with a 5 ps
margin at global route, and buffer output ports as well as inputs. These three
fixes have not been rerun. The port skew needs the settings clock gate fed from
higher in the tree, as the macros are, and is not fixed. The clock slew at TT
was 28.3 ps (the sign-off limit is 60 ps); the SDC sets no clock slew limit of
its own.

A second run, ``signoff run signoff/maia_quad.toml --only
structure,crossings,drc,lvs``, on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - drc
     - pass
     - the flow's KLayout deck on 44 of the die's 216 windows; 15,524 markers
       in 13 rules that stock blocks break too are not judged
   * - lvs
     - pass, 7 of 7
     - metal and vias traced to every cell pin; the macros are black boxes
   * - structure, crossings
     - error
     - Yosys stops on the same ``scan_enable_leaf_0`` name clash as power

Not run: the top, and a whole ``signoff run`` at either level.
