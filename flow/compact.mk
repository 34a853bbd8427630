# Tavira-TR compact derivative layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export FLOW_VARIANT = compact

# Outline: the two-line chip's slot of at most 2,100 um on each side, with
# 4,541 sites by 768 rows of core
export FLOORPLAN_UTILIZATION = 61
export DIE_AREA = 0 0 2099.90 2099.84
export CORE_AREA = 5.52 5.44 2094.38 2094.40

# Macros: coefficient and bit-load macros in a south and a north row, the
# north bit-load macro hung from the keep-out, and one error-sum macro at
# each end of the middle, so that the logic between them joins the bands
# above and below them. The east one stands lower, to leave room below the
# north bit-load macro.
export MACRO_ROWS = {R0 south {core core} {u_coef_sram_0 u_coef_sram_1 u_bits_sram_0} 1} \
	{MX north {core core} {u_coef_sram_2 u_coef_sram_3 u_bits_sram_1} 1} \
	{R0 810 {core 809.2} {u_err_sram_0} -1} \
	{R0 700 {1290 core} {u_err_sram_1} -1}

# Pins at the places of trial C3's first placement, each fixed
export PIN_POSITIONS = $(FLOW_DIR)/compact_pins.txt

# Placement: the logic stands in two bands and a column between six macro
# corners, so it is spread thinner than the base layout's for the wires that
# cross between them
export PLACE_DENSITY = 0.40


# Decap: the error-sum macros stand in the logic, so only the rows within
# half a met4 pitch of a macro's supply pins count as the macro's, and the
# rest of the logic's free rows can hold the cells' target
export DECAP_MACRO_BAND = 27.2
