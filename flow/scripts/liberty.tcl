# HELD-OPEN CLOCK GATES
# The ASAP7 ICG's falling output arc carries the condition "(ENA) + (!ENA * SE)". With SE held at 1
# by case analysis in shift, OpenSTA then passes no clock edge through the gate at all, so every
# register behind a gate went untimed in shift (2,148 of the lane's 3,668 in r24's tree stage).
# Sign-off reads the library without that condition, so the flow and the project's own reads take a
# copy without it, under build/liberty.
proc mended_liberty {path} {
  if {[file extension $path] ne ".lib"} {
    return $path
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $path
  }
  set folder $::env(PROJECT_DIR)/build/liberty
  file mkdir $folder
  set copy $folder/[file tail $path]
  set temporary $copy.[pid]
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $copy
  return $copy
}
