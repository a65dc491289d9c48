# Equivalence job folder: reference, netlist without scan outputs, stages and job file
# Arguments: job folder, reference, netlist, stages folder, threads, wall seconds, liberty files...

set argv [lassign $argv folder reference netlist stages threads wall]
file delete -force $folder
file mkdir $folder/in
foreach file [list $reference $reference.boxes] { file copy $file $folder/in/[file tail $file] }
file rename $folder/in/[file tail $reference] $folder/in/ref.v
file rename $folder/in/[file tail $reference].boxes $folder/in/ref.v.boxes
file copy $stages $folder/in/stages

# The chains drive scan_out, which the RTL ties low, so the copy keeps them as inner wires
set source [open $netlist]
set text [read $source]
close $source
regexp -indices {module\s+xtc_top\s*\(([^;]*)\)\s*;} $text -> ports
set names [lmap name [split [string range $text {*}$ports] ,] { string trim $name }]
set names [lsearch -all -inline -not -exact $names scan_out]
set text [string replace $text {*}$ports [join $names ", "]]
regsub -all -line {^(\s*)output(\s+\[9:0\]\s+scan_out\s*;)} $text {\1wire\2} text
set copy [open $folder/in/net.v w]
puts -nonewline $copy $text
close $copy

set template [open tools/eqcheck/job.yaml.in]
set job [read $template]
close $template
set libs [join [lmap lib $argv { string cat ' [file normalize $lib] ' }] ", "]
set job [string map [list @LIBERTY@ $libs @WALL@ $wall @THREADS@ $threads] $job]
set out [open $folder/job.yaml w]
puts -nonewline $out $job
close $out
puts "eqcheck: job in $folder"
