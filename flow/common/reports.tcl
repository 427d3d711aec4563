# ==========================================================================
# reports.tcl : timing and area report of a stage
# ==========================================================================

proc report_stage {folder stage} {
    file mkdir $folder
    set file $folder/$stage.rpt

    report_design_area                                  >  $file
    report_worst_slack -max -digits 3                   >> $file
    report_tns -digits 3                                >> $file
    report_checks -path_delay max -group_path_count 5 \
        -fields {slew cap fanout} -digits 3             >> $file
    report_check_types -max_slew -max_capacitance \
        -max_fanout -violators                          >> $file

    set design [[ord::get_db_block] getName]
    puts [format "%s %s: worst setup slack %.3f ns, total negative slack %.3f ns" \
        $design $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
