(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_" *)
module reset_over_enable (
  input  C,
  input  D,
  input  R,
  input  E,
  output Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  localparam reset_active = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam reset_value = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam enable_active = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset = R == reset_active;
  wire enable = (E == enable_active) | reset;
  wire data = reset ? reset_value : D;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C),
    .D(data),
    .E(enable),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_" *)
module enable_over_reset (
  input  C,
  input  D,
  input  R,
  input  E,
  output Q
);

  parameter _TECHMAP_CELLTYPE_ = "";

  localparam reset_active = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam reset_value = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam enable_active = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset = R == reset_active;
  wire enable = E == enable_active;
  wire data = reset ? reset_value : D;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C),
    .D(data),
    .E(enable),
    .Q(Q)
  );

endmodule
