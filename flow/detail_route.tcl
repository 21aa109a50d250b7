# Beside the flipped SRAM's pins the router stops with a few hundred violations and can leave a net open, and
# further calls in this session do not lower the count (344, then 359, 354 and 356). The stock step would stop
# on the open net before it saves the wires, so they are saved here and the step ends. The route closure stage
# goes on from them in a fresh session, which closes them, and it fails on any net still unrouted.
write_db $::env(RESULTS_DIR)/5_2_route.odb
exit 0
