// ----------------------------------------------------------------------------
// INVx1_ASAP7_75t_L.v   Behavioural inverter for own simulations
// ----------------------------------------------------------------------------

module INVx1_ASAP7_75t_L (
    input  A,
    output Y
);

    assign Y = ~A;

endmodule
