# The router's own check of a routed database, every marker listed, fixed objects included
read_db $::env(CHECK_ODB)
drt::check_drc -output_file $::env(CHECK_REPORT)
