# =============================================================================
# layout.sdc : functional constraints for the layout flow
# =============================================================================

source constraints/func.sdc

# Scan enable stays free during layout, so that repair buffers its net and
# hold repair covers the shift paths. Each sign-off mode sets it by case
# analysis.
unset_case_analysis [get_ports scan_en]

# The layout flow loads both corners in one session, where the forwarded
# clock's latency mixes them (slow data against a fast strobe), and repair
# chased misses that do not exist. The egress outputs are judged by sign-off,
# one corner at a time, and left out of repair here.
set_false_path -to [get_ports {tx_data* tx_valid tx_last rx_ready}]
