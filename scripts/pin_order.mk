# =============================================================================
# pin_order.mk  Pin edge and order against the 8-bank final layout
# =============================================================================

PIN_ORDER_REFERENCE ?= build/g900/final/oec_top.def
PIN_ORDER_BAD       := $(PART_DIR)/pin_order_bad

.PHONY: check-pin-order check-pin-order-bad
check-pin-order: $(FINAL_DIR)/final/$(TOP).def $(PIN_ORDER_REFERENCE)
	python3 scripts/pin_order.py --def $< --reference $(PIN_ORDER_REFERENCE)

# Two north pins trade names, so their order differs while every edge keeps
# its pins. A missing reference and one cut short and lowered, which holds
# no UNITS or DIEAREA, must fail as well.
check-pin-order-bad: $(FINAL_DIR)/final/$(TOP).def $(PIN_ORDER_REFERENCE)
	mkdir -p $(PIN_ORDER_BAD)
	sed -e 's/^    - act_tdata\[0\] + NET act_tdata\[0\] /    - PIN_ORDER_SWAP /' \
	  -e 's/^    - act_tdata\[1\] + NET act_tdata\[1\] /    - act_tdata[0] + NET act_tdata[0] /' \
	  -e 's/^    - PIN_ORDER_SWAP /    - act_tdata[1] + NET act_tdata[1] /' $< > $(PIN_ORDER_BAD)/swapped.def
	! cmp -s $< $(PIN_ORDER_BAD)/swapped.def
	! python3 scripts/pin_order.py --def $(PIN_ORDER_BAD)/swapped.def --reference $(PIN_ORDER_REFERENCE) \
	  > $(PIN_ORDER_BAD)/swapped.log
	grep 'pin_order: FAIL north: order differs' $(PIN_ORDER_BAD)/swapped.log
	rm -f $(PIN_ORDER_BAD)/missing.def
	! python3 scripts/pin_order.py --def $< --reference $(PIN_ORDER_BAD)/missing.def > $(PIN_ORDER_BAD)/missing.log
	grep 'pin_order: FAIL .*No such file' $(PIN_ORDER_BAD)/missing.log
	head -c 4096 $(PIN_ORDER_REFERENCE) | tr 'A-Z' 'a-z' > $(PIN_ORDER_BAD)/unreadable.def
	! python3 scripts/pin_order.py --def $< --reference $(PIN_ORDER_BAD)/unreadable.def > $(PIN_ORDER_BAD)/unreadable.log
	grep 'pin_order: FAIL .*no UNITS or DIEAREA' $(PIN_ORDER_BAD)/unreadable.log
