# deliberate test bug: the tree builder's buffers below the append unit's root gate become the weakest RVT buffer
/^ *- clkbuf_[^ ]*_u_cg_append_gated_clk /s/ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* / BUFx2_ASAP7_75t_R /
