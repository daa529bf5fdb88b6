# Settings of a later release on top of the flow's own, from the file that
# its make file names

if {[info exists ::env(RELEASE_SETTINGS)]} {
    source $::env(RELEASE_SETTINGS)
}
