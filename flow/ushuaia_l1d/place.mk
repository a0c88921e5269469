# ushuaia_l1d placement settings

# The middle's logic stood at 40 to 70% in a band 60 um wide and 250 um tall at 0.60, beside an empty lane, and
# its global route overflowed there on every layer from M3 to M6 (run 49). At 0.45 the band's peak fell to 55%
# and placed setup from -740 to -284 ps, but the global route's overflow rose from 31,842 to 35,519 (run 50).
export PLACE_DENSITY = 0.45
export PLACE_PAD = 1
export DETAIL_PAD = 0
# SEL's loop state and the reset registers of the middle regions. Each pair's issue registers stand in a fence of
# their own at the end of the loop's fence that faces the pair's row. The store's word choice (entry_store_words),
# the link's copy of the write fields (store_w*) and the store summary stay out: with them the fence took the
# store's word crossbar, 11,085 cells in 88 um of height, and the entries' 1,024 data bits ran down into it
# (run 51's busiest cut, 106% of the region's tracks).
export SELECT_FENCE_FLOPS = u_select.entry_leaders* u_select.entry_first* \
  u_select.entry_count* u_select.entry_ready* u_select.g_entry*pending* u_select.g_entry*first_column* \
  u_select.g_entry*valid* u_select.g_entry*store_pick* u_select.g_read_copy* u_select.started* u_select.record_* \
  u_select.queue_free* u_select.gap* u_select.store_free* u_select.store_left* u_select.head_valid* \
  u_select.head_bank* u_select.miss_seen* u_select.popped_seen* u_select.summary_fill* u_select.summary_load* \
  u_select.g_bank_issue* u_select.lookup_id* u_select.lookup_words* u_ring.invalidate_pending* \
  reset_retime* front_reset* select_reset* merge_reset* answer_reset*
export PAIR_FENCE_FLOPS = ^u_select.g_pair_issue.%d.[.]
export FENCE_DENSITY = 0.35
# The store's word crossbar: the write-field registers whose fan-in it is, the levels of that fan-in, and its
# fence's density. Left free, it packed at the placement's density above the pair fences and the estimate's
# overflow rose from 28,055 to 40,459 (run 52); in a fence at 0.20 the west region's estimate fell to 52 (run 53).
# At 0.20 the route still ran M3 and M4 at 1.65 times their tracks at the fence's north edge, where the entries'
# data enter (run 61); at 0.15 the edge's worst tile fell to 1.39 and the route's overflow from 28,495 to 27,701
# (run 62).
export XBAR_FENCE = ^u_select[.](g_pair_issue.[0-9].[.](wdata|wmask)|store_w) 6 0.15
export FENCE_LEVELS = 2
# Each bank's fold gates stand in a strip of this width along the result pins that they use, in the west region
# or the spine. The fold is a module that synthesis keeps, so its cells carry the instance's name.
export FOLD_FENCE_CELLS = ^u_merge.g_capture.%d.[.]u_fold/
export PIN_FENCE_WIDTH = 3
# Register columns: name, what the number counts (bank or pair), the cells taken ("flops" for registers, "cells"
# by name), how a cell's height is found ("pins" from the partition pins that it drives, or else takes, through
# at most COLUMN_LEVELS cells besides buffers and inverters, "near" the same with the result group farther from the
# merge moved onto the nearer one),
# and a regular expression over instance names with %d for the number. A dot stands for each bracket, since the
# list is read without backslashes. A cell that reaches no pin stands at the height of the column cells that it
# connects to. Earlier groups take the places nearest the partition's pins.
export COLUMN_GROUPS = \
  port bank flops pins ^(u_select.g_port.%d.[.]|bank_reset.%d.) \
  fill pair flops pins ^u_link.g_fill_row.%d.[.] \
  capture bank flops near ^(u_merge.g_capture.%d.[.]|capture_reset.%d.) \
  row pair cells near ^u_merge.g_row.%d.[.]u_or/
export COLUMN_LEVELS = 3
# The columns' cells take this share of each placement row that they use, and the logic around them the rest.
export COLUMN_SHARE = 0.55
# The west fences leave this width along the partitions' pins for the columns and the fold strip.
export COLUMN_DEPTH = 20
# Every fence or column leaves a lane of this share of the west region's width free at its height.
export FENCE_LANE_SHARE = 0.34
# The fill landing register stands in the columns' width at the middle of the rows.
export LANDING_FENCE_FLOPS = ^u_link[.]landing_
export MERGE_FENCE_FLOPS = ^u_merge[.](?!g_capture|g_copy)
# Slices of the merge: a regular expression whose group is a register's bit index, and the bits per lane. Lanes j
# and j + 8 share slice j, since both take their words from word j of the folded beat.
export MERGE_SLICES = 8
export MERGE_LANE_FLOPS = ^u_merge[.](?:g_hold.[0-9]+.[.]data|out_data_word).([0-9]+). 32 \
  ^u_merge[.](?:g_hold.[0-9]+.[.]mask|out_mask_word).([0-9]+). 1
# The merge's slices reached 69% with their repair buffers at 0.50 (run 49), so they take the other fences' 0.35.
export MERGE_FENCE_DENSITY = 0.35
export RESET_SYNC_FLOPS = u_reset_sync.stages*
export RESET_FENCE_WIDTH = 6
export EAST_FENCE_FLOPS = ^(u_link[.](?!g_fill_row|landing_)|link_reset)
# At 35% in the 15 um strip the fill queue stretched over 553 um and its head multiplexer missed by 1.25 ns (run
# 31), and at 55% the strip's M3 ran at 0.94 of its tracks over the whole fence (run 62). In the 30 um strip the
# fence stands 410 um high at 35%.
export LINK_FENCE_DENSITY = 0.35
# Path groups: name, start registers, end registers (regular expressions over register names) and the partition
# pins that the paths pass (a regular expression over instance/pin names), "-" where a field does not apply.
# Each row's far result group is timed on its own. Rows 0 and 1 stand north of the merge, so their far group is
# the upper one (rsp_data 128 to 255 and 384 to 511, rsp_mask 4 to 7 and 12 to 15), and rows 2 and 3 the lower.
# Make reads "$$" as one "$", the end of a pin's name.
export PATH_GROUPS = \
  select_loop ^u_select[.](entry_leaders|entry_first|g_entry.[01].[.]pending) \
    ^u_select[.](entry_leaders|entry_first|g_entry.[01].[.]pending) - \
  pt_lookup_west ^u_select[.](g_bank_issue|g_pair_issue.[0-9].[.](set|tag|sectors|lanes|id|words)|lookup_id|lookup_words) \
    ^u_select[.]g_port.[0246]. - \
  pt_lookup_east ^u_select[.](g_bank_issue|g_pair_issue.[0-9].[.](set|tag|sectors|lanes|id|words)|lookup_id|lookup_words) \
    ^u_select[.]g_port.[1357]. - \
  pt_store_west ^u_select[.](g_pair_issue.[0-9].[.](wdata|wmask|wsector)|store_w) ^u_select[.]g_port.[0246]. - \
  pt_store_east ^u_select[.](g_pair_issue.[0-9].[.](wdata|wmask|wsector)|store_w) ^u_select[.]g_port.[1357]. - \
  fill_head ^u_link[.]fill_head ^u_link[.]landing_ - \
  fill_row_in ^u_link[.]landing_ ^u_link[.]g_fill_row - \
  fill_row_out ^u_link[.]g_fill_row ^(?!u_link[.]) - \
  capture_west ^u_merge[.]g_capture.[0246]. ^(?!u_merge[.]g_capture) - \
  capture_east ^u_merge[.]g_capture.[1357]. ^(?!u_merge[.]g_capture) - \
  credit_west - ^ ^g_bank.[0246].[.]u_bank/ack_(entry|record)_credit \
  credit_east - ^ ^g_bank.[1357].[.]u_bank/ack_(entry|record)_credit \
  link_out ^u_link[.](?!g_fill_row|landing_) ^(?!u_link[.]) - \
  link_in ^(?!u_link[.]|u_merge[.]g_capture) ^u_link[.](?!g_fill_row|landing_) - \
  req_west ^(u_select[.]g_port.[0246].|bank_reset.[0246].) - ^g_bank.[0246].[.]u_bank/(req_|rst_in) \
  req_east ^(u_select[.]g_port.[1357].|bank_reset.[1357].) - ^g_bank.[1357].[.]u_bank/(req_|rst_in) \
  rsp_west - ^u_merge[.]g_capture.[0246]. \
    ^g_bank.[02].[.]u_bank/(?!rsp_(data.(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5]|38[4-9]|39[0-9]|4[0-9][0-9]|50[0-9]|51[01])|mask.([4-7]|1[2-5])).$$)rsp_|^g_bank.[46].[.]u_bank/(?!rsp_(data.([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7]|25[6-9]|2[6-9][0-9]|3[0-7][0-9]|38[0-3])|mask.([0-3]|[89]|1[01])).$$)rsp_ \
  rsp_east - ^u_merge[.]g_capture.[1357]. \
    ^g_bank.[13].[.]u_bank/(?!rsp_(data.(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5]|38[4-9]|39[0-9]|4[0-9][0-9]|50[0-9]|51[01])|mask.([4-7]|1[2-5])).$$)rsp_|^g_bank.[57].[.]u_bank/(?!rsp_(data.([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7]|25[6-9]|2[6-9][0-9]|3[0-7][0-9]|38[0-3])|mask.([0-3]|[89]|1[01])).$$)rsp_ \
  capture_far_west - ^u_merge[.]g_capture.[0246]. \
    ^g_bank.[02].[.]u_bank/rsp_(data.(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5]|38[4-9]|39[0-9]|4[0-9][0-9]|50[0-9]|51[01])|mask.([4-7]|1[2-5])).$$|^g_bank.[46].[.]u_bank/rsp_(data.([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7]|25[6-9]|2[6-9][0-9]|3[0-7][0-9]|38[0-3])|mask.([0-3]|[89]|1[01])).$$ \
  capture_far_east - ^u_merge[.]g_capture.[1357]. \
    ^g_bank.[13].[.]u_bank/rsp_(data.(12[89]|1[3-9][0-9]|2[0-4][0-9]|25[0-5]|38[4-9]|39[0-9]|4[0-9][0-9]|50[0-9]|51[01])|mask.([4-7]|1[2-5])).$$|^g_bank.[57].[.]u_bank/rsp_(data.([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7]|25[6-9]|2[6-9][0-9]|3[0-7][0-9]|38[0-3])|mask.([0-3]|[89]|1[01])).$$
# Budgets outside the partition of the groups that pass its pins, in ps
export PORT_BUDGETS = req_west 300 req_east 300 rsp_west 400 rsp_east 400 capture_far_west 400 capture_far_east 400
export CONGESTION_PASSES = 0
# The setup repair after placement: the share of failing endpoints that it works on, its passes, and its
# iterations a pass
export PLACE_REPAIR_TNS = 100
export PLACE_REPAIR_PASSES = 10
export PLACE_REPAIR_ITERATIONS = 200
export CONGESTION_MAX_FANOUT = 1000
