# maia_quad partition
export DESIGN_NAME     = maia_quad
export DESIGN_NICKNAME = maia_quad
export PLATFORM        = asap7

MAIA_ROOT    := $(or $(MAIA_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
QUAD_RTL_DIR ?= $(MAIA_ROOT)/rtl
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(MAIA_ROOT)/rtl/maia_*pkg.sv)) \
                       $(sort $(wildcard $(QUAD_RTL_DIR)/maia_quad*.sv)) \
                       $(MAIA_ROOT)/rtl/maia_sram_256x128.sv \
                       $(MAIA_ROOT)/rtl/maia_clock_gate.sv \
                       $(MAIA_ROOT)/rtl/maia_sync.sv
export SDC_FILE ?= $(MAIA_ROOT)/constraints/maia_quad_func.sdc

export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_HIERARCHICAL = 0

# The platform assigns DONT_USE_CELLS after this file is read, so the value
# here is marked override. DFFHQx4 is barred because it has no scan twin, and
# yosys then maps every flop to DFFHQN, which becomes SDFH in the scan stage.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.5
export MACRO_CHANNEL    = 9.0
export MACRO_HALO       = 1.0
export RETENTION_MACRO  = u_ret*
export TAP_DISTANCE     = 25

# Scan
export SCAN_EXCLUDE = *_sync.*

# Power grid
export PDN_PIN_LAYER = M6

# Placement and routing
export PLACE_DENSITY     = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
