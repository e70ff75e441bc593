# maia_bisr top level
export DESIGN_NAME     = maia_bisr
export DESIGN_NICKNAME = maia_bisr
export PLATFORM        = asap7

MAIA_ROOT    := $(or $(MAIA_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
QUAD_RTL_DIR ?= $(MAIA_ROOT)/rtl
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang

# The partition is a black box here. Until its abstract exists the ports come
# from its RTL, afterwards from the Liberty view written at placement, and its
# RTL is then left out because slang turns its generate variables into
# parameters that the Liberty cell does not have.
QUAD_ABSTRACT ?=
export SYNTH_BLACKBOXES = $(if $(QUAD_ABSTRACT),,maia_quad)
export VERILOG_FILES = $(filter-out $(if $(QUAD_ABSTRACT),%/maia_quad.sv %/maia_quad_%.sv), \
                         $(sort $(wildcard $(MAIA_ROOT)/rtl/maia_*.sv) $(wildcard $(QUAD_RTL_DIR)/maia_quad*.sv)))
export SDC_FILE ?= $(MAIA_ROOT)/constraints/maia_bisr_func.sdc

export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_HIERARCHICAL = 0

CAND_LINES ?= 16
export VERILOG_TOP_PARAMS = CAND_LINES $(CAND_LINES)

# See the partition's config.mk for why this is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Macros and the partition's abstract
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                         $(ASAP7_DIR)/lef/fakeram7_128x64.lef \
                         $(if $(QUAD_ABSTRACT),$(QUAD_ABSTRACT)/maia_quad.lef)
# The slang frontend elaborates the black box's RTL too, so the count macro's
# view is read as well although the top has none.
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(if $(QUAD_ABSTRACT),$(QUAD_ABSTRACT)/maia_quad_slow.lib)

# Floorplan
export BLOCK_ASPECT     = 2.4
export PARTITION_GAP    = 10.0
export PARTITION_END    = 30.0
export STRIP_HEIGHT     = 55.0
export NORTH_STRIP      = 4.32
export MACRO_HALO       = 1.0
export TAP_DISTANCE     = 25

# Scan
export SCAN_EXCLUDE = *_sync.* *u_phase_gen.*

# Power grid
export BUMP_PITCH = 50.0

# Placement and routing
export PLACE_DENSITY     = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
