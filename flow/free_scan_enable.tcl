# Scan enable free in the flow

# The functional constraints hold scan_en at 0. After global placement the flow lets it go,
# so that repair buffers its tree; sign-off's modes hold it again.
unset_case_analysis [get_ports scan_en]
