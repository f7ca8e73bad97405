s/if (!rst_n || clear) begin/if (clear) begin/
