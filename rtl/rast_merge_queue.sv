// =============================================================================
// rast_merge_queue.sv    Register queue with registered head
// =============================================================================

module rast_merge_queue #(
    parameter int WIDTH = 28,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head,
    output logic             stored
);

    // The head register is one of the DEPTH places. While it is empty, at most
    // one item waits in the slots, so DEPTH - 1 slots hold every item that the
    // sender's DEPTH credits allow.
    localparam int SLOTS         = DEPTH - 1;
    localparam int POINTER_WIDTH = $clog2(SLOTS);
    localparam int LAST_SLOT     = SLOTS - 1;

    logic [WIDTH-1:0]         storage [SLOTS];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [SLOTS-1:0]         slot_full;
    logic                     head_load;

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------

    assign head_load = slot_full[read_pointer] && (pop || !head_valid);
    assign stored    = |slot_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            slot_full     <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer == POINTER_WIDTH'(LAST_SLOT) ? '0 : write_pointer + 1'b1;
                slot_full[write_pointer] <= 1'b1;
            end
            if (head_load) begin
                read_pointer <= read_pointer == POINTER_WIDTH'(LAST_SLOT) ? '0 : read_pointer + 1'b1;
                slot_full[read_pointer] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= push_data;
        end
    end

    // -------------------------------------------------------------------------
    // Head register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= 1'b1;
        end else if (pop) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head <= storage[read_pointer];
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && slot_full[write_pointer]))
                else $error("%m written while full");
            assert (!(pop && !head_valid))
                else $error("%m read while empty");
        end
    end

endmodule
