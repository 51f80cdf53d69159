# Shared check procedures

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

# stop on a missing input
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

proc optional {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# run a check and end with PASS or FAIL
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

# report a few of many
proc fail_some {kind items {shown 5}} {
    foreach item [lrange $items 0 [expr {$shown - 1}]] {
        fail "$kind: $item"
    }
    if {[llength $items] > $shown} {
        fail "$kind: [expr {[llength $items] - $shown}] more"
    }
}
