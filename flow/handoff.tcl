# Hand-off set for chip integration in one folder, with its manifest, in tclsh
set out $::env(CZC_OUT)
set views $::env(CZC_VIEWS)
set folder $::env(CZC_HANDOFF)
file mkdir $folder

# {file source writer}. The SDCs are already in the folder.
set final [expr {[info exists ::env(CZC_FINAL_WRITER)] ? $::env(CZC_FINAL_WRITER) : "final stage (flow/final.tcl)"}]
set models "make views (flow/views.tcl)"
set sdc_folder [expr {[info exists ::env(CZC_SDC)] ? $::env(CZC_SDC) : "constraints"}]
set contents [list \
    [list czc.gds $out/6_final.gds "make gds (KLayout def2stream of 6_final.def)"] \
    [list czc.lef $views/czc.lef "make views (flow/abstract.tcl)"] \
    [list czc.v $out/6_final.v $final] \
    [list czc.spef $out/6_final.spef $final]]
foreach corner {ss tt ff} {
    foreach timing {late early} {
        set name czc_${corner}_$timing.lib
        lappend contents [list $name $views/$name "$models at $corner"]
    }
}
foreach mode {func shift} {
    lappend contents [list czc_$mode.sdc $folder/czc_$mode.sdc "make handoff (flow/handoff_sdc.tcl, $sdc_folder/czc_$mode.sdc at ss)"]
}

# Every file must be there, not empty, and no older than the final database,
# so that views left from an earlier layout can't slip in
set failures 0
set database [file mtime $out/6_final.odb]
foreach entry $contents {
    lassign $entry name source writer
    if {![file exists $source] || [file size $source] == 0} {
        puts "FAIL $name: $source is missing or empty"
        incr failures
    } elseif {[file mtime $source] < $database} {
        puts "FAIL $name: $source is older than 6_final.odb"
        incr failures
    }
}
if {$failures} {
    puts "handoff: $failures failures"
    exit 1
}

foreach entry $contents {
    lassign $entry name source
    if {[file normalize $source] ne [file normalize $folder/$name]} {
        file copy -force $source $folder/$name
    }
}

# Manifest: the commit, then a line a file with its sha256 and writer
set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} {
    append commit " dirty"
}
set written [clock format [file mtime $out/6_final.odb] -format "%Y-%m-%d %H:%M:%S"]
set lines [list "# czc hand-off set" "commit $commit" "final database written $written" ""]
lappend lines [format "%-64s  %-20s  %s" sha256 file "written by"]
foreach entry $contents {
    lassign $entry name source writer
    set sum [lindex [exec sha256sum $folder/$name] 0]
    lappend lines [format "%-64s  %-20s  %s" $sum $name $writer]
}
set file [open $folder/MANIFEST.txt w]
puts $file [join $lines \n]
close $file

set listed [lmap entry $contents {lindex $entry 0}]
foreach name [glob -tails -directory $folder *] {
    if {$name ni $listed && $name ne "MANIFEST.txt"} {
        puts "FAIL $name is in the folder but not in the manifest"
        exit 1
    }
}
puts "handoff: [llength $contents] files in $folder, commit $commit"
