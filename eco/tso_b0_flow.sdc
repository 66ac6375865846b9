# B0 constraints for the repair of the ECO rounds
# The A0 functional constraints at the B0 period (TSO_CLK_PERIOD), then the B0 setup uncertainty, in the order in which sign-off's func mode reads them. The rounds name this file as FLOW_SDC_FILE, which gives its folder.
set b0_sdc_dir [file dirname [file normalize $::env(FLOW_SDC_FILE)]]
source [file join $b0_sdc_dir .. constraints tso_func.sdc]
source [file join $b0_sdc_dir tso_b0_func.sdc]
