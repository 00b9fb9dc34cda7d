# Check the whole routed layout against the rules, which routes nothing
detailed_route -check_only -output_drc $::metal_drc_report
