# Runs the landing checks and counts them; any failing step fails CI. The
# function checks run beside the flow in four parts, since each uses only a
# few cores and the mutants take as long as the bench and coverage together.
# The early check of the placed partition runs beside the top's steps.

set steps {
    start  bench-dungloe    {make ci-bench-dungloe SIGNOFF_JOBS=3}
    start  bench-checker    {make ci-bench-checker SIGNOFF_JOBS=3}
    start  mutants-dungloe  {make ci-mutants-dungloe SIGNOFF_JOBS=3}
    start  mutants-checker  {make ci-mutants-checker SIGNOFF_JOBS=3}
    run    lock             {signoff lock}
    run    flow-checker     {make -j 2 ci-flow THREADS=6}
    start  early-checker    {make ci-early-checker-placed SIGNOFF_JOBS=4}
    run    early-dungloe    {make ci-early-dungloe SIGNOFF_JOBS=4}
    run    flow-dungloe     {make floorplan-dungloe THREADS=4 VIEW_SOURCE=3_place}
}

set passed 0
set failed 0
set failures {}
file mkdir build/ci

proc report {name status seconds} {
    global passed failed failures
    if {[catch {exec tail -n 15 build/ci/$name.log} tail]} {
        set tail "(no log)"
    }
    puts $tail
    if {$status == 0} {
        incr passed
        puts "ci: $name passed in $seconds s"
    } else {
        incr failed
        lappend failures $name
        puts "ci: $name FAILED in $seconds s"
    }
    flush stdout
}

# STEPS
set start [clock seconds]
set started {}
foreach {how name command} $steps {
    if {$how eq "start"} {
        file delete -force build/ci/$name.rc
        puts "ci: $name started: $command"
        exec sh -c "[join $command] > build/ci/$name.log 2>&1; echo \$? > build/ci/$name.rc" &
        lappend started $name
    } else {
        set began [clock seconds]
        puts "ci: $name: $command"
        flush stdout
        set status [catch {exec {*}$command >& build/ci/$name.log}]
        report $name $status [expr {[clock seconds] - $began}]
    }
    flush stdout
}

# STEPS IN THE BACKGROUND
foreach name $started {
    while {![file exists build/ci/$name.rc] || [file size build/ci/$name.rc] == 0} {
        after 5000
    }
    set file [open build/ci/$name.rc]
    set code [string trim [read $file]]
    close $file
    report $name [expr {$code eq "0" ? 0 : 1}] [expr {[clock seconds] - $start}]
}

if {$failed > 0} {
    puts "ci: failed steps: [join $failures {, }]"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
