// On-change event queue

module rbs_event_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [8:0] push_frame,
  output logic [4:0] free,
  output logic       valid,
  output logic [8:0] frame,
  input  logic       pop
);

  logic [15:0][8:0] entries;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             write;
  logic             read;

  // Qualify the strobes
  assign write = push & (count != 5'd16);
  assign read = pop & valid;

  // Store a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      write_pointer <= '0;
    end else if (write) begin
      entries[write_pointer] <= push_frame;
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // Take a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // Count entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write & ~read) begin
      count <= count + 5'd1;
    end else if (read & ~write) begin
      count <= count - 5'd1;
    end
  end

  assign valid = (count != 5'd0);
  assign frame = entries[read_pointer];
  assign free = 5'd16 - count;

endmodule
