s/if (reset) begin/if (1'b0) begin/
