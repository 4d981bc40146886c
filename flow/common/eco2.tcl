set ::env(ECO_STAGE) eco2
source flow/common/eco.tcl
