# Buffered ports free in the flow

# The functional constraints hold scan_en (and test_mode at the top) constant. After global
# placement the flow lets them go, so that repair buffers their trees; sign-off's modes hold them again.
foreach name $::env(CDEP_BUFFERED_PORTS) {
    unset_case_analysis [get_ports $name]
}
