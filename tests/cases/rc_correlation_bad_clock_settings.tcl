# ----------------------------------------------------------------------------
# rc_correlation_bad_clock_settings.tcl    Bad input: clock capacitance far too high
# ----------------------------------------------------------------------------

# The layers keep the base's fitted values, so that only the clock rows
# fail. Clock C at 0.3 fF/um is about twice what the routed trees show.
set layer_rc {
    M1  7.04175E-02  1.00000E-10
    M2  2.97139E-02  1.43957E-01
    M3  3.12831E-02  1.68832E-01
    M4  1.80300E-02  1.83054E-01
    M5  1.89887E-02  1.83507E-01
    M6  1.18778E-02  1.72563E-01
    M7  1.25061E-02  1.84330E-01
}
set clock_wire_fit {2.15000E-02  3.00000E-01  1.0300}
