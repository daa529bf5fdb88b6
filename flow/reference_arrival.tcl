# Clock arrival at the port budgets' reference pins, one corner

source [file join [file dirname [info script]] corners.tcl]

# One corner a session, because with several loaded the reported arrival
# mixes the delays of both.
set corner slow
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}

read_db $::env(REFERENCE_DB)
tee -variable log [list read_sdc $::env(REFERENCE_SDC)]
set missing [regexp -all -line {not found|does nothing} $log]
if {$missing} {
    fail "$missing constraints in $::env(REFERENCE_SDC) match nothing"
}

# A net that the SPEF does not name would keep no wire at all, so any
# warning of read_spef stops the script.
tee -variable log [list read_spef $::env(REFERENCE_SPEF)]
set unread [regexp -all -line {^\[?(WARNING|ERROR)|^Warning|^Error} $log]
if {$unread} {
    fail "read_spef gave $unread warnings on $::env(REFERENCE_SPEF)"
}

# A SPEF of another layout can leave nets without parasitics and still read
# without a warning. Drivers that drive nothing (the unused bits of
# meta_data and of the metadata store's read data) are passed over.
tee -quiet -variable log {report_parasitic_annotation -report_unannotated}
set bare {}
foreach {-> name} [regexp -all -inline -line {^ (\S+)$} $log] {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
        set driver [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] drivers have loads but no parasitics in $::env(REFERENCE_SPEF), first [lindex $bare 0]"
}
set_propagated_clock [all_clocks]

# Pairs of clock and pin
set pairs $::env(REFERENCE_PINS)
if {![llength $pairs] || [llength $pairs] % 2} {
    fail "REFERENCE_PINS must hold clock and pin pairs, not '$pairs'"
}

foreach {clock pin} $pairs {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "no clock $clock"
    }
    if {[llength [get_pins -quiet $pin]] != 1} {
        fail "$pin names [llength [get_pins -quiet $pin]] pins, not one"
    }
    tee -quiet -variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts $text
        fail "no rising arrival of $clock at $pin"
    }
    puts "reference_arrival $clock $pin $early $late"
}
