# Standard-cell power by activity

# Report the power of each run
foreach {label vcd} $activities {
    read_vcd -scope $scope $vcd
    puts "power: run $label"
    report_activity_annotation
    report_power -digits 6
    puts "power: run $label reported ([expr {[clock seconds] - $flat_start}] s)"
}
