# The revised stall and request logic against the frozen sequencer, whose
# skid-empty copies are first set to the revision's count of one per four
# occupancy bits (make sequencer-equivalence).
read_slang rtl/evr_pkg.sv build/equivalence/evr_row_sequencer_frozen.sv rtl/evr_row_sequencer.sv --top evr_row_sequencer_frozen --top evr_row_sequencer
proc
memory
opt_clean
async2sync
equiv_make evr_row_sequencer_frozen evr_row_sequencer equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
