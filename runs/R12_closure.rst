R12: the top routed again with the R11 misses fixed at their causes
====================================================================

The partition is R11's, unchanged: its ECO stage, rerun with the corrected
margin (below), swapped no cell and wrote a database with the same checksum.
The top was routed again from its grid, with the scripts of commit
``adf26b7``. ``signoff run signoff/maia_quad.toml --record`` and then
``signoff run signoff/maia_bisr.toml --record`` ran at commit ``4108d60``, and
our own checks ran as the make targets that ``make signoff`` calls, on the
same databases.

Causes and fixes
----------------

Supply grid and DRC (R11: 1,576 VDD and 1,863 VSS pins cut off, 36 M7.AUX.3)
  pdngen ended each M7 strap at its last M6 crossing, below the north strip's
  top five rows. ``pdn_strip.tcl`` runs the straps on to the top rail, so the
  strip's via stacks and their M7 pads lie on a strap.

IR at the record buffer (R09: VDD 2.67% against 1.9% in sign-off)
  The current of the south strip's lower half ran 26 to 48 um down single
  0.544 um M7 straps. M7 may be no wider than 0.64 um in this kit (M7.W.2),
  so the M7 straps now run at 5 um per rail instead of 10, which also adds
  M7 crossings over the partitions' M6 pins, where sign-off feeds each
  partition. The M8 pairs over the strip stay from R11.

Port skew (R11: 54.1 ps at SS against 50)
  The count of delay buffers to remove ahead of a late port register is
  rounded down: ``quad0_reset_q`` at 42.1 ps after the mean loses two, not
  three.

Hold in capture and shift (R11: -36.9 ps at SS on ``rst_n``)
  The flow's repair read only the func constraints, where ``rst_n`` and the
  crossings between ``clk`` and ``reg_clk`` have no hold check (design review
  finding 27). ``test_hold.tcl`` reads the capture constraints in a session of
  its own after the func repair at global route and puts a delay cell at
  each endpoint under 15 ps where func setup leaves room: 28 cells, none left
  under 15 ps.

Hold in func at FF (R11: -11.9 ps from ``u_quad3`` on a bare wire)
  The ECO stage's hold margins were read as 0 ps: ``find_timing_paths``
  takes ``-slack_max`` in the user's unit (ps), and the scripts passed
  seconds. With the margin in effect, the first swap invalidated the paths the
  search had returned and the session stopped (SIGSEGV); each endpoint's path
  is now found again by name. ``eco_delay.tcl`` then puts HB cells at the pins
  of func and capture endpoints that swaps cannot mend, sized from the
  Liberty delays: endpoints under 8 ps get cells for 14 ps, and paths through
  a partition pin, which flat timing read up to 12 ps worse than the view in
  R09, under 14 ps get cells for 20 ps.

Slew (new in R12: 546 ps at the far pins of a 260 um ``cfg_hold`` net)
  Global route's estimate put the net under 256 ps; extracted, a BUFx3 drove
  three partitions' ``cfg_hold`` pins 48 to 210 um away. Threshold swaps could
  not reach 320 ps, so the ECO runs ``repair_design`` on the extracted
  parasitics for the nets they leave.

ECO routing
  An incremental detailed route on the reloaded database (a trial on R11's
  database, 19 nets touched) began with about 700 router violations and took
  them down by about 20% an iteration; a router session on the same database
  with nothing changed found the same violations, and the trial ran past its
  hour. The ECO therefore routes every net again from the saved guides: 46
  minutes on 8 threads, 0 violations.

Flow figures
------------

::

  8_cts_tree: port skew: 105 port registers, mean clock arrival 555.0 ps, worst 18.2 ps from it
  clock balance: u_clock_control.quad0_reset_q 42.1 ps after the port registers' mean, 2 delay buffers removed ahead of it
  9_global_route hold worst slack 13.9 ps, TNS 0.0 ps
  9_global_route cells 19637, cell area 2876.6 um2, hold buffers 211.1 um2 (7.34%), SLVT 2162 (11.0%)
  9_global_route: 105 port registers, mean clock arrival 576.6 ps, worst 23.5 ps from it
  test hold: 28 delay cells, 0 endpoints under 15 ps left, hold worst slack 15.0 ps
  eco: 191 cells swapped, hold worst slack 3.8 ps at FF, setup worst slack 14.3 ps at SS
  eco delay: 10 endpoints under 8 ps (14 ps on paths through a partition pin) in func or capture
  eco slew: repair_design on 4 nets left over 300.0 ps, 3 cells added
  eco delay: 10 delay cells, 20550 nets to route again
  11_final: worst slack max 23.16 (SS), worst slack min 9.60 (FF)

The whole top run of ``adf26b7`` stopped on its crossings check: stitching by
location had ended scan chain 3 on ``u_reg_port.reg_rdata[18]`` instead of
``reg_ack``, so the listed crossing matched nothing and the new one was
unlisted. The entry now names the flip-flop that ends the chain
(``4108d60``); the run was stopped and started again.

Results
-------

::

  SIGNOFF PASS maia_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS maia_bisr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run at ``4108d60`` was written to ``build/signoff_c/``, since
the top's levels check reads the partition's run in ``build/signoff/``, which
a new run empties while it goes; that folder holds the partition's whole run
of ``adf26b7`` on the same GDS and RTL (also SIGNOFF PASS, 28 checks).

.. list-table::
   :header-rows: 1

   * - figure (top)
     - R11
     - R12
   * - setup, worst of every mode and corner
     - +43.0 ps (flow)
     - +17.3 ps (func, SS)
   * - hold, func at FF
     - -11.9 ps (9 endpoints)
     - +9.6 ps
   * - hold, capture and shift
     - -36.9 ps at SS on ``rst_n``
     - +7.8 ps at FF, +11.0 ps at SS
   * - port skew, SS / TT / FF
     - 54.1 ps / pass / pass
     - 28.1 / 22.0 / 18.3 ps (limit 50)
   * - supply grid
     - 1,576 VDD and 1,863 VSS pins cut off
     - pass (7 of 7)
   * - sign-off IR, VDD / VSS
     - not computed (R09: 2.67% / 1.62%)
     - 1.62% (11.35 mV at the record buffer's RAM) / 1.39% (9.73 mV at ``u_quad2``), limit 1.9%
   * - DRC
     - 36 M7.AUX.3
     - 0 on 279 of 1,392 windows
   * - slew, electrical
     - pass
     - pass (19 of 19)
   * - SLVT, hold buffers (``cell_mix.py``)
     - 11.19%, 7.75%
     - 10.98%, 7.45%
   * - cells, cell area
     - 19,780
     - 19,678, 2,880.8 um2

Both of the partition's runs give setup +64.8 ps, hold +4.3 ps, port skew
41.9 ps at SS and 29.7 ps at FF, and IR 0.45% (3.18 mV).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_floorplan.py --top``
     - pass
   * - ``cell_mix.py``
     - pass (partition 13.05% SLVT, 1.64% hold buffers; top 10.98%, 7.45%)
   * - ``reset_check.py``
     - pass on RTL and routed netlists of both levels
   * - ``scan_sim.py``
     - pass at both levels
   * - ``ir_drop.py``, func at 1.25x
     - pass: VDD 8.53 + 3.75 = 12.29 mV (1.95%), VSS 5.56 + 2.03 = 7.59 mV
       (1.20%); the top's VDD worst is still the record buffer's RAM, 15.0
       mV on R09's grid
   * - ``ir_drop.py``, shift at 1.25x
     - pass: VDD 3.55 + 0.61 = 4.16 mV (0.66%), VSS 1.89 + 0.62 = 2.51 mV
       (0.40%)
   * - ``flat_timing.py``
     - fail: hold -1.5 ps at FF in func, TNS -3.1 ps, on ``fv1_bits[37]``,
       ``[36]`` and ``[31]`` into ``u_quad1/u_ingress.take_bits``; every other
       mode and corner passes (R09: -42.7 ps)

Flat timing reads the three fail-vector inputs of ``u_quad1`` 16.7 ps worse
than the top does through the partition's view (+15.2 ps at
``u_quad1/fv_bits[37]`` in sign-off). The ECO held paths through a partition
pin to 14 ps, which left them alone. The gap is larger than the 12 ps that
R09 showed; the next run holds such paths to 20 ps, or finds where the
view and the layout part at these inputs.

::

  func     FF          189.6        0.0       -1.5       -3.1           241.2           -1.5
    hold     -1.5  fv1_bits[37] -> u_quad1/u_ingress.take_bits[37]$_DFF_P_/D
    hold     -1.3  fv1_bits[36] -> u_quad1/u_ingress.take_bits[36]$_DFF_P_/D
    hold     -0.4  fv1_bits[31] -> u_quad1/u_ingress.take_bits[31]$_DFF_P_/D

Hand-off views
--------------

``make views RUN_NAME=R12`` on the same databases, after both IR workloads:
39 files written, 0 missing, in 228 s (``build/views/MANIFEST``). A first
try while the shift workload was still running failed, naming the shift
maps and figures as older than the top's final database.

.. image:: R12_bisr_route.png
   :width: 700

.. image:: R12_ir_maia_bisr_func.png
   :width: 400

.. image:: R12_ir_maia_bisr_shift.png
   :width: 400
