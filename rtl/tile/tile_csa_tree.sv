// ===========================================================================
// tile_csa_tree.sv : carry-save reduction of rows
// ===========================================================================

module tile_csa_tree #(
  parameter int WIDTH    = 16,
  parameter int ROWS     = 3,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS    = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS <= ROWS_OUT) begin : gen_done

    for (genvar row = 0; row < ROWS_OUT; row++) begin : gen_row
      if (row < ROWS) begin : gen_pass
        assign rows_out[row] = rows_in[row];
      end else begin : gen_zero
        assign rows_out[row] = '0;
      end
    end

  end else begin : gen_level

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // One level of 3:2 compressors on consecutive rows
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      tile_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .in_a  (rows_in[3*group]),
        .in_b  (rows_in[3*group+1]),
        .in_c  (rows_in[3*group+2]),
        .sum   (next_rows[2*group]),
        .carry (next_rows[2*group+1])
      );
    end

    for (genvar row = 3*GROUPS; row < ROWS; row++) begin : gen_left
      assign next_rows[row-GROUPS] = rows_in[row];
    end

    tile_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS     (NEXT_ROWS),
      .ROWS_OUT (ROWS_OUT)
    ) u_next (
      .rows_in  (next_rows),
      .rows_out (rows_out)
    );

  end

endmodule
