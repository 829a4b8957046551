# ==============================================================================
# rtl_files.tcl
# Prints the RTL file list of the block
# ==============================================================================
#
# Usage: tclsh scripts/rtl_files.tcl
# Run from the project root. Prints one word a line: +incdir+DIR, +define+NAME
# and source files, from rtl/files.f if it exists, else from design.json.

package require json

proc fail {message} {
    puts stderr "rtl_files: $message"
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set words {}
if {[file exists rtl/files.f]} {
    foreach line [split [read_file rtl/files.f] \n] {
        regsub {(#|//).*} $line {} line
        lappend words {*}$line
    }
} elseif {[file exists design.json]} {
    set design [json::json2dict [read_file design.json]]
    if {![dict exists $design files] || [dict get $design files] in {null {}}} {
        fail "design.json has no files"
    }
    foreach key {inc defines} prefix {+incdir+ +define+} {
        if {[dict exists $design $key] && [dict get $design $key] ne "null"} {
            foreach item [dict get $design $key] {
                lappend words $prefix$item
            }
        }
    }
    lappend words {*}[dict get $design files]
} else {
    fail "neither rtl/files.f nor design.json exists"
}

foreach word $words {
    if {![string match +* $word] && ![file isfile $word]} {
        fail "$word is listed but missing"
    }
    puts $word
}
