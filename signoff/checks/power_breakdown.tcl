# Power of every instance, for the breakdown by hierarchy and class

# Every cell of the flat design; the blocks' own instances are dropped by
# the reader, which knows them from the netlist.
set cells [get_cells -hierarchical *]
puts "power: [llength $cells] instances"

foreach {label vcd} $activities {
    read_vcd -scope $scope $vcd
    puts "power: run $label"
    report_activity_annotation
    report_power -digits 6
    set path [file join $work "instances_${corner}_${label}.txt"]
    sta::redirect_file_begin $path
    report_power -instances $cells -digits 9
    sta::redirect_file_end
    puts "power: run $label instances in $path ([expr {[clock seconds] - $flat_start}] s)"
}
