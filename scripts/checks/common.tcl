# Check helpers

set check_failures 0

proc say {text} {
    puts "  $text"
    flush stdout
}

proc fail {text} {
    incr ::check_failures
    puts "  FAIL $text"
    flush stdout
}

# A missing input stops the check, so that it can never pass without it.
proc input_file {path} {
    if {$path eq "" || ![file exists $path]} {
        error "missing input [expr {$path eq "" ? "(no path given)" : $path}]"
    }
    return $path
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "the environment variable $name is not set"
    }
    return $::env($name)
}

# Run the body at global level and end with one PASS or FAIL line and the exit status.
proc run_check {name body {passed PASS}} {
    puts "$name: started"
    flush stdout
    if {[catch {uplevel #0 $body} message]} {
        puts "  FAIL could not run: $message"
        puts "$name: FAIL"
        flush stdout
        exit 1
    }
    if {$::check_failures} {
        puts "$name: FAIL"
        flush stdout
        exit 1
    }
    puts "$name: $passed"
    flush stdout
    exit 0
}

# Print at most a few lines of one kind, then how many more there were.
proc fail_some {kind items {shown 5}} {
    foreach item [lrange $items 0 [expr {$shown - 1}]] {
        fail "$kind: $item"
    }
    if {[llength $items] > $shown} {
        fail "$kind: [expr {[llength $items] - $shown}] more"
    }
}
