# OpenRCX extraction of a DEF in a session of its own (flow/extract.tcl)
# Rules is a list of corner and rules-file pairs, and each corner gets the
# SPEF PREFIX_CORNER.spef, with the log named after the first corner.
proc extract_openrcx {def prefix rules} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_PREFIX) $prefix
  set ::env(EXTRACT_RULES) $rules
  exec {*}$::env(EXTRACTOR) flow/extract.tcl >& ${prefix}_[lindex $rules 0]_extract.log
}
