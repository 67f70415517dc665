set corners [dict keys $::env(VIEWS_CORNER_LIBS)]
define_corners {*}$corners
dict for {corner libraries} $::env(VIEWS_CORNER_LIBS) {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
extract_parasitics -for_timing -ext_model_file $::env(VIEWS_RULES)

# the port delays refer to the register nearest the mean clock arrival over every corner, so the
# written constraints name that register's clock pin and need no script of their own
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc $::env(VIEWS_SDC)

# the writer names the first corner's library in each port driver, which a session at another corner lacks
set file [open $::env(VIEWS_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
set file [open $::env(VIEWS_SDC) w]
puts -nonewline $file $constraints
close $file
