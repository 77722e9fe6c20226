# =============================================================================
# layout.sdc : functional constraints for the layout flow
# =============================================================================

source constraints/func.sdc

# Scan enable stays free during layout, so that repair buffers its net and
# hold repair covers the shift paths. Each sign-off mode sets it by case
# analysis.
unset_case_analysis [get_ports scan_en]
