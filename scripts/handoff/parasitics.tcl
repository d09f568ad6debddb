# run as: openroad -exit scripts/handoff/parasitics.tcl with XPC_ODB, XPC_RCX_RULES and XPC_OUT set
read_db $::env(XPC_ODB)
set stem $::env(XPC_OUT)/xpc

# extracted once, then scaled by corner as sign-off scales it. Each adjust_rc scales the extracted
# values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(XPC_RCX_RULES)
write_spef ${stem}_typ_1p20V_25C.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow_1p08V_125C.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${stem}_fast_1p32V_m40C.spef
