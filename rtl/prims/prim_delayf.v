`default_nettype none
// DELAYF wrapper
//
// Function: adjustable input delay of one serial lane (ECP5 DELAYF, 128 taps, user mode).
// Control: loadn low loads DELAY_VALUE; a pulse on move steps one tap at its falling edge,
// direction 0 up and 1 down. Controls come from the lane receiver's clock domain
// (clk125 or clk125_r). No latency in clock cycles; the delay is tap * 25 ps in the
// project's simulation model.
// Specification, section 3.1.
module prim_delayf #(
    parameter DELAY_VALUE = 0        // tap loaded by loadn
) (
    // serial path
    input  wire a,                   // from the input buffer
    output wire z,                   // to IDDRX2F
    // tap control
    input  wire loadn,               // load DELAY_VALUE, active low
    input  wire move,                // step one tap
    input  wire direction,           // 0 up, 1 down
    output wire cflag                // tap at the end of its range
);

    DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(DELAY_VALUE)
    ) delay (
        .A(a),
        .LOADN(loadn),
        .MOVE(move),
        .DIRECTION(direction),
        .Z(z),
        .CFLAG(cflag)
    );

endmodule
`default_nettype wire
