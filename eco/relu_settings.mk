# ReLU ECO settings

# Cells of the RELU wire and of the sign and result gates
# In RVT the retimed copy's path to the FIFO's head register missed setup by 70.7 ps at SS, so the
# retimed copy, its driver and the sign gates are SLVT, and the result gates LVT. The repeaters of the
# long wire, which has a whole clk period, stay RVT. The first of them is an inverter.
RELU_RETIMED_CELL = SDFHx1_ASAP7_75t_SL
RELU_SIGN_DRIVER_CELL = BUFx8_ASAP7_75t_SL
RELU_SIGN_CELL = NOR2x2_ASAP7_75t_SL
RELU_RESULT_CELL = OR2x2_ASAP7_75t_L
RELU_FIRST_REPEATER_CELL = INVx4_ASAP7_75t_R
RELU_REPEATER_CELL = BUFx4_ASAP7_75t_R
RELU_REPEATER_PITCH = 75

# Registers that the ECO stitches into the scan chains
RELU_REGISTERS = 5
