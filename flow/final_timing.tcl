source flow/setup.tcl
set reports $env(FLOW_REPORTS)

# parasitics of the routed DEF from OpenROAD's own extraction (flow/extract.tcl), the engine and settings that
# sign-off extracts with; the router's extraction read M2 about a quarter heavier, so hold read up to 7 ps high
# on short paths. Each scene reads the file, and the port delays are read again once the parasitics are in.
read_routed {FULL LOW SHIFT} {ss ff} $env(FLOW_SPEF)
report_stage final {FULL LOW SHIFT} {ss ff}
report_clock_min_period
