// Static clock multiplexer

module iq_clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    wire select_n;

    // Keep the mux as one named AND-OR cell, because the kit has no mux cell and the
    // generated clocks and case analysis are placed on its pins
    INVx2_ASAP7_75t_R u_select_inv (
        .A(select),
        .Y(select_n)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1(clk0),
        .A2(select_n),
        .B1(clk1),
        .B2(select),
        .Y (clk_out)
    );

endmodule
