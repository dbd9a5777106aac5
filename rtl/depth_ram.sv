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

    // Every write carries the whole row word, so the bit mask is held open.
    fakeregfile_64x64 u_regfile (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
