// =============================================================================
// rast_lane_fifo.sv    Register FIFO with occupancy count
// =============================================================================

module rast_lane_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,
    output logic [WIDTH-1:0]           head,
    output logic                       empty,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]      slots [DEPTH];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index_next;
    logic [INDEX_BITS-1:0] read_index_next;

    // Storage
    always_ff @(posedge clk) begin
        if (push) begin
            slots[write_index] <= push_data;
        end
    end

    assign head  = slots[read_index];
    assign empty = (count == '0);

    // Pointers and count
    assign write_index_next = (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    assign read_index_next  = (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index_next;
            end
            if (pop) begin
                read_index <= read_index_next;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Overflow and underflow
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
                else $error("rast_lane_fifo: write into a full FIFO");
            assert (!(pop && empty))
                else $error("rast_lane_fifo: read from an empty FIFO");
        end
    end

endmodule
