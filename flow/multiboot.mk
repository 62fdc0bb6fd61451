# Run as: make -f flow/multiboot.mk multiboot [WORKING=...] [GOLDEN=...]
ECPPACK  ?= ecppack
ECPMULTI ?= ecpmulti
PYTHON   ?= python3

# INPUTS
# Both images come from routed text configurations. The golden image is a kept release,
# and without one the working image is packed as the golden image too.
BUILD     ?= build
MULTIBOOT ?= $(BUILD)/multiboot

# Without WORKING the working image is the routed result that the last passing release signed
# off in its record. flow/signoff.py stops when there is no record or the configuration no
# longer has the recorded hash, and it checks again just before packing.
RELEASE ?= $(BUILD)/release.txt
ifeq ($(origin WORKING),undefined)
WORKING := $(shell $(PYTHON) flow/signoff.py --path $(RELEASE))
SIGNED  := $(RELEASE)
endif
ifeq ($(strip $(WORKING)),)
$(error multiboot: no working image to pack, none signed off in $(RELEASE) and no WORKING= given)
endif
GOLDEN ?= $(WORKING)

# FLASH LAYOUT
# 128 Mbit flash: working image at 0, golden image at 4 MiB, jump table in the last page.
FLASH_MBIT     := 128
GOLDEN_ADDRESS := 0x400000
SPARE_ADDRESS  := 0x800000

.PHONY: multiboot
.DELETE_ON_ERROR:

multiboot: $(MULTIBOOT)/flash.bin

$(sort $(WORKING) $(GOLDEN)):
	@echo "multiboot: $@ is missing, so there is no routed design to pack"
	@exit 1

# ecpmulti writes the jump table only with --golden, and with --golden it also needs a third
# image, whose address becomes the golden image's next address. The chain is therefore packed
# without --golden, so that a reload from the golden image starts the working image, and the
# jump table is taken from a second run that places the working image at SPARE_ADDRESS.
$(MULTIBOOT)/flash.bin: $(WORKING) $(GOLDEN) $(SIGNED) flow/multiboot.mk flow/check_multiboot.py
	@mkdir -p $(MULTIBOOT)
	$(if $(SIGNED),$(PYTHON) flow/signoff.py $(SIGNED))
	$(ECPPACK) --bootaddr $(GOLDEN_ADDRESS) --input $(WORKING) --bit $(MULTIBOOT)/working.bit
	$(ECPPACK) --input $(GOLDEN) --bit $(MULTIBOOT)/golden.bit
	$(ECPMULTI) --flashsize $(FLASH_MBIT) --input $(MULTIBOOT)/working.bit --input $(MULTIBOOT)/golden.bit \
	  --address $(GOLDEN_ADDRESS) --output $(MULTIBOOT)/chain.bin > $(MULTIBOOT)/chain.log 2>&1 \
	  || { cat $(MULTIBOOT)/chain.log; exit 1; }
	$(ECPMULTI) --flashsize $(FLASH_MBIT) --input $(MULTIBOOT)/working.bit --input $(MULTIBOOT)/working.bit \
	  --address $(SPARE_ADDRESS) --golden $(MULTIBOOT)/golden.bit --goldenaddr $(GOLDEN_ADDRESS) \
	  --output $(MULTIBOOT)/jump.bin > $(MULTIBOOT)/jump.log 2>&1 || { cat $(MULTIBOOT)/jump.log; exit 1; }
	jump=$$(( ($(FLASH_MBIT) * 131072 - 1) & ~255 )); size=$$(stat -c %s $(MULTIBOOT)/chain.bin); \
	test $$size -le $$jump || { echo "multiboot: chain of $$size bytes reaches the jump table"; exit 1; }; \
	{ cat $(MULTIBOOT)/chain.bin; tr '\000' '\377' < /dev/zero | head -c $$((jump - size)); \
	  tail -c +$$((jump + 1)) $(MULTIBOOT)/jump.bin; } > $@.tmp
	$(PYTHON) flow/check_multiboot.py $@.tmp --flash-mbit $(FLASH_MBIT) --golden $(GOLDEN_ADDRESS)
	mv $@.tmp $@
