# Libraries of the view sessions

# Read the kit's libraries of one corner
# The macros have one typical view, which every corner reads. Each ICG cell's clock-to-GCLK arc carries the
# condition (ENA) + (!ENA * SE), and with test_mode held at 1 OpenSTA then times no register behind the gate, so
# mode shift times only 993 endpoints (34,454 on e5 without the condition). The sequential libraries are therefore
# read from copies without that condition, as the sign-off reads them.
proc read_view_libraries {corner folder {scene ""}} {
  set variable [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  file mkdir $folder
  foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
    if {[string match *_SEQ_* [file tail $library]]} {
      set file [open $library]
      set text [read $file]
      close $file
      set pattern {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      set freed [regsub -all $pattern $text {\1} text]
      if {$freed == 0} {
        error "$library has no clock gate arc to free"
      }
      set library $folder/[file tail $library]
      set file [open $library.part w]
      puts -nonewline $file $text
      close $file
      file rename -force $library.part $library
      puts "view_libraries: freed $freed clock gate arcs in [file tail $library]"
    }
    read_liberty {*}$options $library
  }
}
