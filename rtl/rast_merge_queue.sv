// =============================================================================
// rast_merge_queue.sv    Register queue with head output
// =============================================================================

module rast_merge_queue #(
    parameter int WIDTH         = 28,
    parameter int ADDRESS_WIDTH = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             empty,
    output logic [WIDTH-1:0] head
);

    localparam int DEPTH = 1 << ADDRESS_WIDTH;

    logic [WIDTH-1:0]       storage [DEPTH];
    logic [ADDRESS_WIDTH:0] write_pointer;
    logic [ADDRESS_WIDTH:0] read_pointer;
    logic                   full;

    assign empty = write_pointer == read_pointer;
    assign full  = write_pointer == {!read_pointer[ADDRESS_WIDTH], read_pointer[ADDRESS_WIDTH-1:0]};
    assign head  = storage[read_pointer[ADDRESS_WIDTH-1:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer[ADDRESS_WIDTH-1:0]] <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && full))
                else $error("%m written while full");
            assert (!(pop && empty))
                else $error("%m read while empty");
        end
    end

endmodule
