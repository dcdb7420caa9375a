# sar_slice constraints for the flow
source constraints/sar_slice.func.sdc

# scan_en is left free here so that the shift paths get hold repair with the
# functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
