# ---------------------------------------------------------------------------
# overrun_pending_reset.sed : removes the reset of the pending overrun flag
# ---------------------------------------------------------------------------
# The first of the two lines that clear overrun_pending_q is in the
# asynchronous reset branch; the second, at a taken trigger, stays.
0,/^      overrun_pending_q <= 1'b0;$/{//d}
