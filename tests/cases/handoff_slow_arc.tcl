# Timing model with one slow output arc

lassign $argv model_file out_file port added
set file [open $model_file]
set lines [split [read $file] \n]
close $file

# Add to every delay value of the port's clock-to-output arcs
set inside_pin 0
set inside_delay 0
set changed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside_pin [expr {$name eq $port}]
    }
    if {$inside_pin && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set inside_delay 1
    } elseif {$inside_delay && [regexp {^\s*\}} $line]} {
        set inside_delay 0
    } elseif {$inside_delay} {
        set parts [regexp -all -inline {[^-0-9.]+|[-0-9.]+} $line]
        set line [join [lmap part $parts {
            expr {[string is double -strict $part] ? [format %.2f [expr {$part + $added}]] : $part}
        }] ""]
        incr changed
    }
    lappend edited $line
}
if {!$changed} {
    puts "No delay table of $port in $model_file"
    exit 1
}

set file [open $out_file w]
puts -nonewline $file [join $edited \n]
close $file
puts "Added $added ps to $changed table rows of $port, in $out_file"
