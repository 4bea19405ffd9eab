# ----------------------------------------------------------------------------
# synth.tcl    Stock synthesis with register names kept
# ----------------------------------------------------------------------------

# The stock script names each flip-flop after its register with the cell type
# appended ("\u_ctrl.cfg_ack$_DFFE_PP_"), so the proof from the RTL to the
# netlist can't pair registers by name. Just before the flops are mapped,
# each single-bit flop takes exactly its register's name, and a wire of that
# name moves aside, because Verilog gives nets and instances one namespace.
# The stock script is read at run time and this step put ahead of its
# flip-flop mapping.
set stock_script $::env(SCRIPTS_DIR)/synth.tcl
set anchor       "# Technology mapping of flip-flops"

set handle [open $stock_script]
set text   [read $handle]
close $handle

set position [string first $anchor $text]
if {$position < 0 || [string first $anchor $text [expr {$position + 1}]] >= 0} {
  error "synth.tcl: the stock script has no single '$anchor' step"
}

proc name_registers {} {
  set listing $::env(OBJECTS_DIR)/register_names.txt
  yosys tee -q -o $listing select -list w:* t:\$_*DFF*
  set handle [open $listing]
  set lines [split [read $handle] "\n"]
  close $handle

  # Public names are listed without their leading backslash
  set wires [dict create]
  set flops {}
  foreach line $lines {
    if {![regexp {^[^/]+/(.+)$} $line -> name] || [string index $name 0] eq "\$"} { continue }
    if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> register]} {
      lappend flops [list "\\$name" "\\$register"]
    } else {
      dict set wires "\\$name" 1
    }
  }

  # rename works on cells and wires only inside the current module
  yosys cd $::env(DESIGN_NAME)
  set renamed 0
  set taken [dict create]
  foreach flop $flops {
    lassign $flop name register
    if {[dict exists $taken $register]} { continue }
    dict set taken $register 1
    if {[dict exists $wires $register]} {
      yosys rename $register ${register}_q
    }
    yosys rename $name $register
    incr renamed
  }
  yosys cd
  puts "synth.tcl: $renamed flip-flops named after their registers"
}

set naming {
# Register names
splitnets
name_registers
}
# Unpacked arrays reach synthesis as memories. The coarse memory passes join
# the write ports of a shift array into one wide word ("slot[0][92]" for
# slot[15][2]), so each array is mapped to word registers before them, which
# keeps the RTL's word and bit names.
set top_anchor "hierarchy -check -top \$::env(DESIGN_NAME)\n"
set top_end    [string first $top_anchor $text]
if {$top_end < 0 || $top_end > $position} {
  error "synth.tcl: the stock script has no '$top_anchor' ahead of its flip-flop mapping"
}
set top_end [expr {$top_end + [string length $top_anchor]}]

set memories {
# Memory words
memory_collect
memory_map
}
eval [string range $text 0 [expr {$top_end - 1}]]$memories[string range $text $top_end [expr {$position - 1}]]$naming[string range $text $position end]
