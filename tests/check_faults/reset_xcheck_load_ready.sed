/if (!rst_n) begin/ {
    n
    /^ *ready_q <= 1'b0;$/d
}
