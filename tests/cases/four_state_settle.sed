# ---------------------------------------------------------------------------
# four_state_settle.sed : removes the reset of the build settle count
# ---------------------------------------------------------------------------
# settle_q is then unknown from reset to the first drain, and only if
# conditions read it, which the RTL run takes as false.
/^      settle_q      <= 2'd0;$/d
