// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module reset_sync (
    input  logic clk,
    input  logic reset_n,           // raw reset, asserted asynchronously
    input  logic scan_mode,         // bypasses the synchronizer in test
    output logic synced_reset_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Scan mode hands the reset pin straight to the flops so that test
    // patterns control reset directly.
    assign synced_reset_n = scan_mode ? reset_n : second_stage;

endmodule
