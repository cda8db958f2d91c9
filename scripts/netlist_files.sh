# ----------------------------------------------------------------------------
# netlist_files.sh  Netlist copies and file lists for gate simulation
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit cell models
# ----------------------------------------------------------------------------
# The kit models cover the RVT cells only. dff.v is left out because it defines
# the same flops again, and the memories take the project models.
KIT_MODEL_DIR=$FLOW_HOME/platforms/asap7/verilog/stdcell
KIT_MODELS=(
  "$KIT_MODEL_DIR/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$KIT_MODEL_DIR/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$KIT_MODEL_DIR/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$KIT_MODEL_DIR/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$KIT_MODEL_DIR/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$KIT_MODEL_DIR/empty.v"
  tb/models/fakeram_256x128.sv
  tb/models/fakeram7_256x32.sv
)

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
# LVT and SLVT cells are simulated with the RVT models, which have the same
# function and pins.
# copy_netlist SOURCE TARGET
copy_netlist() {
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$1" > "$2"
}

# write_netlist_list FILE_LIST NETLIST TESTBENCH
write_netlist_list() {
  local list=$1 netlist=$2 testbench=$3
  : > "$list"
  for model in "${KIT_MODELS[@]}"; do
    [ -f "$model" ] || { echo "missing cell model $model"; return 1; }
    echo "$model" >> "$list"
  done
  echo "$netlist" >> "$list"
  echo "$testbench" >> "$list"
}
