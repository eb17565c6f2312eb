# Global route figures

source $::env(FLOW_ROOT)/common/figures.tcl
write_stage_figures grt
