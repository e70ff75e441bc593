# Stage gate alone, on the placed database
source $::env(FLOW_SCRIPTS)/setup.tcl

load_stage $::env(GATE_DB)
source $::env(FLOW_SCRIPTS)/gate.tcl
