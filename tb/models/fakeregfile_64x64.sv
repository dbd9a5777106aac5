// ============================================================
// fakeregfile_64x64.sv   two-port 64x64 register file model
// ============================================================

// Both clocks are tied together in the design, so a read sees a write to
// the same address at the same edge by sampling the write port's inputs.
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [0:63];

    // ------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------

    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            for (int i = 0; i < 64; i++) begin
                memory[i] <= 'x;
            end
        end else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // ------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------

    // Same-edge read and write of one address: the whole word is random.
    always @(posedge rclk) begin
        if (ren_in !== 1'b1) begin
            rdata_out <= 'x;
        end else if (wen_in === 1'b1 && waddr_in === raddr_in) begin
            rdata_out <= {$urandom, $urandom};
        end else begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
