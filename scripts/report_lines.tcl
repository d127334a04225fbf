# Lines go to the terminal and to the report, whose last line is the verdict
# that the make rules read.
proc open_report {path {access w}} {
    global report
    file mkdir [file dirname $path]
    set report [open $path $access]
}

proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Each failure becomes a FAIL line, and any failure fails the report.
proc verdict {failures} {
    global report
    foreach failure $failures {
        say "FAIL $failure"
    }
    if {[llength $failures]} {
        say "result: FAIL"
        close $report
        exit 1
    }
    say "result: PASS"
    close $report
}

proc give_up {reason} {
    verdict [list $reason]
}
