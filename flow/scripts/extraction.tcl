# Extraction setup
# The technology LEF gives the cuts no resistance, so they take sky130's resistance per cut here.
# The wires take the PDK's rules of the corner (max at ss, min at ff): the platform's patterns read
# the long wires of run T9 with a quarter less capacitance than sign-off did.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
