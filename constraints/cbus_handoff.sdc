# The timing models are read from the functional constraints without a driving cell on the
# clock ports, because the chip drives these pins from its own tree and a model writer may
# count that cell into every arc. The driving cell is skipped for the clock ports while the
# functional constraints are read, and every other port keeps its driver.
set handoff_clock_ports {clk_core clk_ring}

rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::handoff_clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        set_driving_cell_of_ports {*}[lrange $args 0 end-1] $ports
    }
}

source [file join [file dirname [info script]] cbus_func.sdc]

rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
