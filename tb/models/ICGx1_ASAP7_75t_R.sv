// ============================================================
// ICGx1_ASAP7_75t_R.sv   clock gate cell model for Verilator
// ============================================================

// The enable is taken at the falling edge, which is what the cell's
// low-transparent latch holds at the next rising edge. A flop stands in
// for the latch so that a zero-delay simulator sees no race at the edge.
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_q;

    always_ff @(negedge CLK) begin
        enable_q <= ENA | SE;
    end

    assign GCLK = CLK & enable_q;

endmodule
