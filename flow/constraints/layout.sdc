# tlp_order layout constraints

# Functional constraints
# The flow reads a copy of this file from its results, so func.sdc is found from the path in LAYOUT_SDC.
source [file join [file dirname $::env(LAYOUT_SDC)] func.sdc]

# Free scan_en
# Repair then also sees the shift paths from QN to SI, whose hold the shift mode checks at the same corners.
unset_case_analysis [get_ports scan_en]
