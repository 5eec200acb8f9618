# Protocol models: make -C model model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../build/model

# The message model is run once for each reset mode
RUNS = messages_mode0 messages_mode1 messages_mode2 gstage

.PHONY: model clean
model: $(addprefix $(BUILD)/,$(addsuffix .result,$(RUNS)))

$(BUILD):
	mkdir -p $@

$(BUILD)/messages_mode%.m: messages.m | $(BUILD)
	sed 's/^  MODE: [0-9];/  MODE: $*;/' $< > $@

$(BUILD)/gstage.m: gstage.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on an error, a deadlock or a liveness failure;
# a time-out fails too
$(BUILD)/%.result: $(BUILD)/%.exe
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E "^\s+[0-9]+ states, " $(BUILD)/$*.log | tail -1 | sed -E "s/^\s*([0-9]+ states).*/\1/"); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "$*: PASS, $$states, $$((end - start)) s"; \
	  echo "$*: PASS, $$states, $$((end - start)) s" > $@; \
	else \
	  echo "$*: FAIL (exit $$status) after $$((end - start)) s, see $(BUILD)/$*.log"; \
	  grep -E 'failed|deadlock|liveness|error' $(BUILD)/$*.log | grep -v '^\s*thread' | head -5; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
