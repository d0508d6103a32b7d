// Box against this cascade's region and the next-finer cascade's region
module scu_range_test
  import scu_pkg::*;
(
  input  logic [BOX_W-1:0] box,
  input  logic [BOX_W-1:0] bound,
  input  logic [BOX_W-1:0] finer_bound,
  input  logic             finer_en,
  output logic             overlap,
  output logic             excluded
);

  localparam int AXES = BOX_FIELDS / 2;

  logic [AXES-1:0] overlap_axis;
  logic [AXES-1:0] inside_axis;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
    logic signed [COORD_W-1:0] box_low;
    logic signed [COORD_W-1:0] box_high;
    logic signed [COORD_W-1:0] bound_low;
    logic signed [COORD_W-1:0] bound_high;
    logic signed [COORD_W-1:0] finer_low;
    logic signed [COORD_W-1:0] finer_high;

    assign box_low    = box[(2 * axis) * COORD_W +: COORD_W];
    assign box_high   = box[(2 * axis + 1) * COORD_W +: COORD_W];
    assign bound_low  = bound[(2 * axis) * COORD_W +: COORD_W];
    assign bound_high = bound[(2 * axis + 1) * COORD_W +: COORD_W];
    assign finer_low  = finer_bound[(2 * axis) * COORD_W +: COORD_W];
    assign finer_high = finer_bound[(2 * axis + 1) * COORD_W +: COORD_W];

    assign overlap_axis[axis] = (box_high >= bound_low) && (box_low <= bound_high);
    assign inside_axis[axis]  = (box_low >= finer_low) && (box_high <= finer_high);
  end

  assign overlap  = &overlap_axis;
  assign excluded = finer_en && (&inside_axis);

endmodule
