# Pins whose nets lose their wires before the clean-up, one pin a line as the router names it
u_pending.g_entry\[11\].key_q\[18\]$_DFF_P_/SE
