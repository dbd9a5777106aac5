// ============================================================
// depth_ram.sv   depth buffer register-file macro wrapper
// ============================================================

module depth_ram (
    input  logic        clk,

    // read port, captured at the edge ending D0
    input  logic        read_enable,
    input  logic [5:0]  read_addr,
    output logic [63:0] read_data,

    // write port, captured at the edge ending W
    input  logic        write_enable,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data
);

endmodule
