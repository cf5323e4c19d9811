# SYNTHESIS
SLOTS ?= 4
# ABC's delay target at ss_100C_1v60
export ABC_DELAY_PS ?= 8000

# FLOORPLAN
# Trial synthesis at SLOTS 4 gave 0.600 mm2 of cells after scan replacement,
# taps included. With the SRAMs' 2.276 mm2 and a 46% start the core is
# 6.252 mm2. Its height is the south band (550 um), two SRAM rows with one
# channel (893 um) and the north band (250 um), 622 rows in all, and the
# width follows at 3,695 um, a 2.18:1 rectangle.
export CORE_WIDTH ?= 3695.18
export CORE_HEIGHT ?= 1691.84
# Core to die edge, a whole number of sites and rows
export CORE_MARGIN_X ?= 10.12
export CORE_MARGIN_Y ?= 10.88
export SOUTH_BAND ?= 550
# Between macro columns and rows
export SRAM_CHANNEL ?= 60
export MACRO_HALO ?= 8
# Top edge lands 0.8 um above a multiple
export MACRO_GRID_PITCH ?= 6.9
export MACRO_GRID_OFFSET ?= 0.8
export PIN_ORDER_NORTH ?= flow/north_pin_order.txt

# POWER GRID
export STRAP_WIDTH ?= 1.6
export STRAP_PITCH ?= 27.2

# PLACEMENT
# At a density of 0.62 the two channels' logic packed into two blobs whose
# centres global routing could not clear after the tree. At 0.45 it routed
# with no overflow in 31 passes, faster than 0.50 with routability-driven
# placement (48 passes).
export PLACE_DENSITY ?= 0.45
export PLACE_ROUTABILITY ?= 0
# Height above the flag port buffers at which the OR cone of each
# group-occupancy register is put before legalization, in um
export FLAG_GROUP_RISE ?= 10
# Height of the strip at the foot of the north band into which the link
# domain's cells are lifted from the south band, in um. At 40 the strip above
# channel 0's upper banks was filled to 75% and more, and the ECO's route
# knotted there (runs B8 and B9).
export LINK_STRIP ?= 160
export MAX_SCAN_CHAIN ?= 1000
export SETUP_MARGIN_NS ?= 0.0
# Fanout limit of the flow's electrical repair: the 640-load enables become
# trees of at most 64 loads a buffer
export MAX_FANOUT ?= 64
