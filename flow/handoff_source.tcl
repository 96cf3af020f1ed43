package require json

lassign $argv folder verdicts corners layout stream
set failures {}

# REPORT

set report [file join $folder report.json]
if { ![file isfile $report] } {
  puts "sign-off: no report in $folder, failed"
  exit 1
}
set channel [open $report]
set run [json::json2dict [read $channel]]
close $channel
set verdict [dict get $run verdict]
if { $verdict ni $verdicts } {
  lappend failures "the verdict is $verdict, not [join $verdicts { or }]"
}

# LAYOUT

# The run must have judged this DEF, and this GDS too where the run read one
foreach file [list $layout $stream] {
  set digest [lindex [exec sha256sum $file] 0]
  if { [dict exists $run inputs $file] } {
    if { [dict get $run inputs $file] ne $digest } {
      lappend failures "$file has changed since the run"
    } else {
      puts "sign-off: $verdict on $file ([string range $digest 0 11])"
    }
  } elseif { $file eq $layout } {
    lappend failures "the run did not judge $file"
  } else {
    puts "sign-off: the run read no $file"
  }
}

# PARASITICS

foreach corner $corners {
  set spef [file join $folder parasitics $corner.spef]
  if { ![file isfile $spef] || [file size $spef] == 0 } {
    lappend failures "no parasitics at $spef"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "sign-off source: [llength $failures] faults, failed"
  exit 1
}
