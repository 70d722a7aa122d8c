# =============================================================================
# eco_passes.mk
# Passes of the repair after routing
# =============================================================================

# Slew, setup and hold at SS first, then hold at FF, judged at SS, TT and FF.
# A third pass goes to the first corner that still fails. A third pass at SS
# stopped in run B13 inside repair_timing with RSZ-0074 (no global route tree
# for net11084 on the database of the FF pass) while buffering; a later SS
# pass now sizes cells only (flow/eco.tcl), and a pass that stops is left out.
ECO_FIRST = SS FF
ECO_MAX   = 3

# Buffer that the SS pass puts beside loads over the slew limit whose driver
# stands more than 20 um away, on nets routed round the register files
export ECO_LOAD_BUFFER = BUFx12f_ASAP7_75t_R
