# Extract a routed database into one SPEF a corner, in a session of its own
#
# The extractor rewrites every wire of the database it extracts and drops the
# patch rectangles that the detailed router adds for minimum area (102,904 on
# run R24's routed database, none left after extract_parasitics). A database
# written after an extraction in the route stage's session therefore broke
# the minimum area rule 9,771 times at sign-off (run R26, Metal2 to Metal4).
# The route stage writes a copy of its database, and this session extracts
# the copy. Each adjust_rc factor applies to the extracted values.
#
# Environment: EXTRACT_ODB (the database), EXTRACT_SPEF (the SPEF path, with
# CORNER in place of the corner's name), RCX_RULES, CORNERS, ECO_CAP_SCALE.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  set factor [dict get $::env(ECO_CAP_SCALE) $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [string map [list CORNER $corner] $::env(EXTRACT_SPEF)]
}
