# Engine nets routed again in the second ECO round
# Sign-off's rule deck found M3.S.6 (corner-to-corner spacing under 20 nm) at
# (218.33, 79.28) um between these two nets' M3 wires, in the engine's first
# sign-off run on the second pass (S-E8f).
net10236
g_lane[1].u_lane/net8363
