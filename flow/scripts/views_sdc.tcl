source $::env(FLOW_SCRIPTS)/setup.tcl

# The mode's SDC with every port budget and reference register resolved on
# the routed tree at SS, so that it reads without the files it sources
read_libs SS
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc -digits 4 $::env(VIEWS_OUT)
