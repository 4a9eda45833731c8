# Hobby-LL shift mode for the layout flow

# Time shift with scan_en free. The timer passes no rising edge through a clock gate whose
# test enable is held at 1, so the case analysis of shift would leave every gated register
# unclocked here and its shift paths unrepaired, though the gates are open in shift.
source [file join [file dirname [file normalize [info script]]] .. constraints shift.sdc]
unset_case_analysis [get_ports scan_en]
