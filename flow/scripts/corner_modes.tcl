# ----------------------------------------------------------------------------
# corner_modes.tcl  One timing mode for each corner, as sign-off times them
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival). With several corners in one mode, that is the register
# nearest the mean at all corners together; sign-off times one corner at a
# time and takes the register nearest that corner's mean. On the routed
# slice the two stood 12 ps apart at the slow corner, and a session with
# both corners read -4.2 ps on a spine input where sign-off read -14.1 ps.
# Each corner here gets a mode of its own, named after the corner, with one
# scene and its own reading of the constraints.
#
# Sign-off's budget script measures the arrivals over every scene that the
# timer lists, so a later mode would still take its register over the
# earlier corners too (210.7 against 209.9 ps at the fast corner of one
# slice layout). While a mode reads its constraints, the timer therefore
# lists only that mode's scene.

# Reads each library once and returns a dictionary of the files of each
# corner, from the environment variables PREFIX_SLOW_LIBS and so on.
proc read_corner_libs {corners prefix} {
  set files {}
  set seen {}
  foreach corner $corners {
    set list {}
    foreach lib $::env(${prefix}_[string toupper $corner]_LIBS) {
      if {![dict exists $seen $lib]} {
        read_liberty $lib
        dict set seen $lib 1
      }
      lappend list $lib
    }
    dict set files $corner $list
  }
  return $files
}

# Makes a mode and a scene for each corner and reads the constraints into
# each mode. The design is linked and, where given, the parasitics are read
# under the name spef_name. Scenes and modes take the corners' names, so
# that -scene CORNER names both.
proc define_corner_modes {corners libs sdc {spef_name ""}} {
  foreach corner $corners {
    set_mode $corner
    if {$spef_name eq ""} {
      define_scene $corner -mode $corner -liberty [dict get $libs $corner]
    } else {
      define_scene $corner -mode $corner -liberty [dict get $libs $corner] -spef $spef_name
    }
    read_sdc_one_scene $corner $sdc
  }
  if {[llength [get_scenes]] != [llength $corners]} {
    utl::error FLW 987 "corner modes: [llength [get_scenes]] scenes for the corners $corners"
  }
}

# Reads the constraints into the mode of one corner while the timer lists
# that corner's scene alone.
proc read_sdc_one_scene {corner sdc} {
  set ::corner_modes_scene $corner
  rename ::sta::scenes ::corner_modes_all_scenes
  proc ::sta::scenes {} {
    lmap scene [::corner_modes_all_scenes] {
      if {[$scene name] ne $::corner_modes_scene} continue
      set scene
    }
  }
  set failed [catch {read_sdc -mode $corner $sdc} message options]
  rename ::sta::scenes {}
  rename ::corner_modes_all_scenes ::sta::scenes
  if {$failed} {
    return -options $options $message
  }
}
