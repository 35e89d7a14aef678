# ----------------------------------------------------------------------------
# rc_correlation_bad_settings.tcl    Bad input: M4 capacitance far too high
# ----------------------------------------------------------------------------

# Values near the routed block's extraction, but M4 at 0.5 fF/um, nearly
# three times any value that the kit's layers give.
set layer_rc {
    M1  7.04175E-02  1e-10
    M2  2.97047E-02  1.72313E-01
    M3  3.12785E-02  1.49995E-01
    M4  1.80349E-02  5.00000E-01
    M5  1.89866E-02  1.70591E-01
    M6  1.18859E-02  1.46878E-01
    M7  1.25082E-02  1.59804E-01
}
