// Run of one cursor over the circular buffer in one beat.
module harq_rx_span
  import harq_pkg::*;
(
  input  logic [POS_W-1:0] position,
  input  logic [5:0] count,              // LLRs placed, 0 to 32
  input  logic [6:0] step,               // positions advanced, 0 to 64
  input  logic [POS_W-1:0] fs,
  input  logic [POS_W-1:0] fe,
  input  logic [POS_W-1:0] ncb,
  output logic [5:0] run_a,              // LLRs before the filler jump or the wrap
  output logic [5:0] run_b,              // LLRs after it
  output logic [POS_W-1:0] resume,       // first position after it
  output logic [POS_W-1:0] next_position,
  output logic jump                      // the advanced cursor ends just before it
);

  logic below;
  logic [POS_W-1:0] limit;
  logic [POS_W-1:0] distance;

  // A codeblock without fillers has only the wrap.
  always_comb begin
    below = (fs != fe) && (position < fs);
    limit = below ? fs : ncb;
    resume = below ? fe : '0;
    distance = limit - position;
    run_a = (distance < POS_W'(count)) ? distance[5:0] : count;
    run_b = count - run_a;
    jump = distance == POS_W'(step);
    if (POS_W'(step) < distance) begin
      next_position = position + POS_W'(step);
    end else begin
      next_position = resume + (POS_W'(step) - distance);
    end
  end

endmodule
