# MEMORY ROW, WEST TO EAST
# One entry a macro: the slot and a pattern that its instance name matches.
# A pair is the even and the odd macro of one set and half. The even macro
# stands west and is mirrored (MY), so that the pins of both, which sit on one
# vertical edge, face the channel between them.
set memory_row {
    v0_even    {u_v0_e\M}
    v0_odd     {u_v0_o\M}
    a0_h0_even {u_a0_e0\M}
    a0_h0_odd  {u_a0_o0\M}
    a0_h1_even {u_a0_e1\M}
    a0_h1_odd  {u_a0_o1\M}
    a1_h0_even {u_a1_e0\M}
    a1_h0_odd  {u_a1_o0\M}
    a1_h1_even {u_a1_e1\M}
    a1_h1_odd  {u_a1_o1\M}
    v1_even    {u_v1_e\M}
    v1_odd     {u_v1_o\M}
}
