# Scan enable free in the flow

# The functional constraints hold scan_en at 0. The flow lets it go, so that repair
# buffers its tree and fixes hold on the shift paths too; sign-off's modes hold it again.
unset_case_analysis [get_ports scan_en]
