// ============================================================================
// slvt_one.v : netlist holding exactly one SLVT instance
// ============================================================================

module slvt_one (
    input  a,
    input  b,
    output y
);

    wire a_inverted;
    wire nand_out;

    INVx1_ASAP7_75t_R u_inverter (
        .A(a),
        .Y(a_inverted)
    );

    NAND2x1_ASAP7_75t_SL u_nand (
        .A(a_inverted),
        .B(b),
        .Y(nand_out)
    );

    BUFx2_ASAP7_75t_L u_buffer (
        .A(nand_out),
        .Y(y)
    );

endmodule
