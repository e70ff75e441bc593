# maia_quad port budgets in func, ps outside the partition

# Summary, settings and status links
# Both ends are registered. A top register gives about 65 ps of clock-to-output at SS, and about 150 um
# of wire with one repeater adds about 100 ps (32 ohm and 0.17 fF per um, BUFx2-sized drivers). Into the
# top, the same wire and about 30 ps of setup make about 130 ps. We round both to 200 ps, which leaves the
# partition 770 ps from its register to the pin or from the pin to its register.
set quad_link_input_delay 200
set quad_link_output_delay 200

# Fail-vector ports
# They run straight from the block's north pins to the partition's north edge, a few um below. The block's
# 450 ps grows by the top's port buffer (about 28 ps at SS) and that short wire.
set quad_fv_input_delay 480
set quad_fv_output_delay 480
