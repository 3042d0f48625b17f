# ============================================================================
# drop_interrupt_reset.tcl -- deliberate test bug: interrupt registers not reset
# ============================================================================

set path rtl/asw_axil_regs.sv

set file [open $path]
set text [read $file]
close $file

# Status and enable hold their value in reset instead of clearing
foreach register {irq_status_q irq_enable_q} {
  if {[regsub "$register <= '0;" $text "$register <= $register;" text] != 1} {
    error "no reset of $register in $path"
  }
}

set file [open $path w]
puts -nonewline $file $text
close $file

puts "Removed the reset of irq_status_q and irq_enable_q in $path"
