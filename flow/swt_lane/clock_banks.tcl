# ----------------------------------------------------------------------------
# clock_banks.tcl  Bank clock pins held out of the lane's tree
# ----------------------------------------------------------------------------
# The banks are clocked ahead of the registers (DR-9), so the tree builder
# must not balance them. Their clock pins are taken off the clock net here and
# get an early branch of their own in clock.tcl.
set ::swt(bank_clock_net)  {}
set ::swt(bank_clock_pins) {}

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::swt(bank_master) [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin_name {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin_name]
        set ::swt(bank_clock_net) [[$iterm getNet] getName]
        lappend ::swt(bank_clock_pins) [list [$inst getName] $pin_name]
        $iterm disconnect
    }
}

if {[llength $::swt(bank_clock_pins)] != 2 * $::swt(bank_count)} {
    utl::error FLW 910 "found [llength $::swt(bank_clock_pins)] bank clock pins, expected [expr {2 * $::swt(bank_count)}]"
}
puts "clock_banks: [llength $::swt(bank_clock_pins)] bank clock pins taken off $::swt(bank_clock_net)"
