# Registers of the patched RTL that a spare flop of the change holds: register, role in eco2_spares_used.csv
u_sequencer.event_q flag
