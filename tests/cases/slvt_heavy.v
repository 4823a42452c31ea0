// Netlist with too many SLVT cells

module slvt_heavy (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;

    NAND2xp5_ASAP7_75t_SL u_nand (
        .A (a),
        .B (b),
        .Y (n1)
    );

    INVx2_ASAP7_75t_SL u_inv (
        .A (n1),
        .Y (n2)
    );

    BUFx2_ASAP7_75t_SL u_buf (
        .A (n2),
        .Y (n3)
    );

    BUFx2_ASAP7_75t_R u_out (
        .A (n3),
        .Y (y)
    );

    TAPCELL_ASAP7_75t_R u_tap ();

endmodule
