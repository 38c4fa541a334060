# =============================================================================
# unit.mk - unit benches and the mutants that they must catch
# =============================================================================

.PHONY: unit-tests unit-mutants

UNIT_BUILD   ?= build/unit
UNIT_MUTANTS  = $(UNIT_BUILD)/mutants

# Verilator builds take two jobs, the Icarus runs one
unit-tests:
	JOBS=2 UNIT_BUILD=$(UNIT_BUILD) tests/unit/run.sh

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

# Sed scripts on copies of the RTL. A quote in the RTL is matched by a dot,
# because the scripts sit inside single quotes in the recipe.

# Launch inverted as the load enable of held_data (draw 91)
MUTANT_LAUNCH_LOAD = s/^\( *\)if (launch) begin/\1if (!launch) begin/

# Bit 2 of source_settle inverted at the register output, which every reader
# sees, the hold path included (draw 108)
MUTANT_SETTLE_OUTPUT = s/reg \[4:0\]       source_settle;/reg [4:0]       source_settle_q;\n    wire [4:0]      source_settle = {source_settle_q[4:3], ~source_settle_q[2], source_settle_q[1:0]};/;s/source_settle <= \(5.d0\);/source_settle_q <= \1;/;s/source_settle <= source_settle + \(5.d1\);/source_settle_q <= source_settle + \1;/;s/^\( *\)if (!source_ready) begin/\1source_settle_q <= source_settle;\n\1if (!source_ready) begin/

# Bit 2 of source_settle inverted in its reset value, then in the ready decode
MUTANT_SETTLE_RESET = s/\(source_settle <= 5.\)d0;/\1d4;/
MUTANT_SETTLE_READY = s/wire source_ready = &source_settle;/wire source_ready = \&{source_settle[4:3], ~source_settle[2], source_settle[1:0]};/

# Destination capture without its settle wait, the settle count stalled, and
# bit 2 of destination_settle inverted in its reset value, then in the ready
# decode
MUTANT_CAPTURE_READY = s/= destination_ready & request_seen & ~acknowledge;/= request_seen \& ~acknowledge;/
MUTANT_DESTINATION_COUNT = s/destination_settle <= destination_settle + 5.d1;/destination_settle <= destination_settle;/
MUTANT_DESTINATION_RESET = s/\(destination_settle <= 5.\)d0;/\1d4;/
MUTANT_DESTINATION_READY = s/wire destination_ready = &destination_settle;/wire destination_ready = \&{destination_settle[4:3], ~destination_settle[2], destination_settle[1:0]};/

# Slices built with four lanes of their own under a six-lane unit
MUTANT_PARTITION_LANES = s/parameter LANES = mju_pkg::LANES/parameter LANES = 4/

# Full-register check of the write-register mirror held at 0
MUTANT_MIRROR_FULL = s/check_full <= check_advance ? full_beyond : full_stays;/check_full <= 0;/

# The last word behind the head of FIFO 1 never seen, and the ready rule after
# a double pop inverted
MUTANT_FOLLOWING_LAST = s/following_last | (entries\[i\*WIDTH + 141\] & read_following\[i\])/following_last | ((i != 1) \& entries[i*WIDTH + 141] \& read_following[i])/
MUTANT_DOUBLE_POP_ROOM = s/(pop_next ? room_after_two : pop/(pop_next ? ~room_after_two : pop/

# Ready that forgets the words that its two earlier readies may still bring
MUTANT_READY_HISTORY = s/ready_history <= {ready_history\[0\], match_ready};/ready_history <= 0;/

# Name, RTL file, sed script variable, bench, then the bench's settings. The
# copy must differ from the RTL, and the bench must fail a run on it.
define unit_mutant
	mkdir -p $(UNIT_MUTANTS)/$(1)
	cp -r rtl $(UNIT_MUTANTS)/$(1)/rtl
	sed -i -e '$($(3))' $(UNIT_MUTANTS)/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(UNIT_MUTANTS)/$(1)/rtl/$(2)
	$(5) JOBS=2 RTL=$(UNIT_MUTANTS)/$(1)/rtl UNIT_BUILD=$(UNIT_MUTANTS)/$(1) \
	    tests/unit/run.sh --mutant $(1) $(4)
endef

unit-mutants:
	rm -rf $(UNIT_MUTANTS)
	$(call unit_mutant,launch_load,mju_ring_xfer.v,MUTANT_LAUNCH_LOAD,ring_xfer)
	$(call unit_mutant,settle_output,mju_ring_xfer.v,MUTANT_SETTLE_OUTPUT,ring_xfer)
	$(call unit_mutant,settle_reset,mju_ring_xfer.v,MUTANT_SETTLE_RESET,ring_xfer)
	$(call unit_mutant,settle_ready,mju_ring_xfer.v,MUTANT_SETTLE_READY,ring_xfer)
	$(call unit_mutant,capture_ready,mju_ring_xfer.v,MUTANT_CAPTURE_READY,ring_xfer)
	$(call unit_mutant,destination_count,mju_ring_xfer.v,MUTANT_DESTINATION_COUNT,ring_xfer)
	$(call unit_mutant,destination_reset,mju_ring_xfer.v,MUTANT_DESTINATION_RESET,ring_xfer)
	$(call unit_mutant,destination_ready,mju_ring_xfer.v,MUTANT_DESTINATION_READY,ring_xfer)
	$(call unit_mutant,partition_lanes,mju_slice.v,MUTANT_PARTITION_LANES,lanes)
	$(call unit_mutant,following_last,mju_merge_fifo.v,MUTANT_FOLLOWING_LAST,top,TESTS=band)
	$(call unit_mutant,double_pop_room,mju_merge_fifo.v,MUTANT_DOUBLE_POP_ROOM,top,TESTS=band)
	$(call unit_mutant,ready_history,mju_merge_fifo.v,MUTANT_READY_HISTORY,top,TESTS=band)
	$(call unit_mutant,mirror_full,mju_ingest_mirror.v,MUTANT_MIRROR_FULL,ingest,TESTS=stall)
