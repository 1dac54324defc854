# Level loop shaping analysis

SHAPING_RATE ?= 1474.56
SHAPING_RATES := 1228.8 1474.56
SHAPING_BUILD := build/shaping/$(SHAPING_RATE)
SHAPING_PATCH ?=

.PHONY: shaping shaping-broken shaping-range shaping-variant shaping-rates

# In-band error, saturation and feedback range of the level loop on the reference model
shaping:
	@python3 tests/shaping/shaping.py --rate $(SHAPING_RATE) --build $(SHAPING_BUILD)/model

# Apply $(1) to a copy of the model in folder $(2)
define shaping_copy
@rm -rf $(2) && mkdir -p $(2)
@cp model/piedmont_model.sv $(2)/piedmont_model.sv
@patch --quiet --no-backup-if-mismatch $(2)/piedmont_model.sv $(1) || { echo "shaping: $(1) does not apply to the model"; exit 1; }
endef

# The analysis on the loop without error feedback must fail its bounds, not crash
shaping-broken:
	$(call shaping_copy,tests/shaping/no_feedback.patch,$(SHAPING_BUILD)/broken)
	@python3 tests/shaping/shaping.py --rate $(SHAPING_RATE) --model $(SHAPING_BUILD)/broken/piedmont_model.sv --build $(SHAPING_BUILD)/broken \
	  | tee $(SHAPING_BUILD)/broken/run.log; status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 && grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(SHAPING_BUILD)/broken/run.log \
	  || { echo "shaping: the loop without feedback ended with exit $$status, not with failed bounds"; exit 1; }
	@echo "shaping: the loop without feedback fails its bounds"

# The loop that counts all of the error beyond the envelope range must fail the paused noise
shaping-range:
	$(call shaping_copy,tests/shaping/whole_range.patch,$(SHAPING_BUILD)/range)
	@python3 tests/shaping/shaping.py --rate $(SHAPING_RATE) --model $(SHAPING_BUILD)/range/piedmont_model.sv --build $(SHAPING_BUILD)/range \
	  | tee $(SHAPING_BUILD)/range/run.log; status=$${PIPESTATUS[0]}; \
	  test $$status -eq 1 && grep -Eq "^FAIL noise_pauses dwell [012]: in-band" $(SHAPING_BUILD)/range/run.log \
	  || { echo "shaping: the loop that counts the whole range ended with exit $$status, not with a failed noise_pauses bound"; exit 1; }
	@echo "shaping: the loop that counts the whole range fails the paused noise"

# The analysis on a copy of the model with SHAPING_PATCH applied, for figures only
shaping-variant:
	@test -n "$(SHAPING_PATCH)" || { echo "shaping: give SHAPING_PATCH"; exit 1; }
	$(call shaping_copy,$(SHAPING_PATCH),$(SHAPING_BUILD)/variant)
	@python3 tests/shaping/shaping.py --rate $(SHAPING_RATE) --model $(SHAPING_BUILD)/variant/piedmont_model.sv --build $(SHAPING_BUILD)/variant; \
	  test $$? -le 1

# The analysis at the clk_dp rate of each speed grade, judged at each, and its figures side by side
shaping-rates:
	@mkdir -p build/shaping
	@status=0; \
	for rate in $(SHAPING_RATES); do \
	  $(MAKE) --no-print-directory shaping SHAPING_RATE=$$rate || status=1; \
	done; \
	python3 tests/shaping/side_by_side.py $(foreach rate,$(SHAPING_RATES),build/shaping/$(rate)/model/results.txt) \
	  | tee build/shaping/rates.txt; \
	test $${PIPESTATUS[0]} -eq 0 && test $$status -eq 0
