# Drop the reset of the ring master's error flag
/if (!rst_n) begin/,/end else begin/{
/ring_rsp_err <= 1'b0;/d
}
