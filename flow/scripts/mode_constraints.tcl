# Constraints of one mode, written out

# Read the final layout and its parasitics at both corners
source $::env(VIEWS_OPEN)
read_db $::env(VIEWS_DATABASE)
foreach corner {slow fast} { read_spef -corner $corner $::env(VIEWS_SPEF) }

# Read the constraints in the mode, with scan_en held as sign-off holds it
set ::sdc_mode $::env(VIEWS_MODE)
set ::sdc_scan_free 0
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write them
# The driving cell is written with the slow corner's library, which a timer at another corner
# does not have, so the library is taken out and the cell is found by its name.
write_sdc -no_timestamp $::env(VIEWS_OUTPUT).part
set input [open $::env(VIEWS_OUTPUT).part]
set text [read $input]
close $input
set output [open $::env(VIEWS_OUTPUT) w]
puts -nonewline $output [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $output
file delete $::env(VIEWS_OUTPUT).part
puts "constraints: [file tail $::env(VIEWS_OUTPUT)] written in mode $::sdc_mode"
