# RTL file lists

RTL_PACKAGE := rtl/common/pfe_pkg.sv

# Run-time copy of the package for a trial size (PFE_THREADS=3 to 8)
ifdef PFE_THREADS
ifeq ($(filter $(PFE_THREADS),3 4 5 6 7 8),)
$(error PFE_THREADS must lie from 3 to 8, not $(PFE_THREADS))
endif
RTL_PACKAGE_COPY := $(BUILD)/flowa/threads_$(PFE_THREADS)/pfe_pkg.sv
$(RTL_PACKAGE_COPY): $(RTL_PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(parameter int THREADS = )[0-9]+;/\1$(PFE_THREADS);/' $< > $@
	grep -q 'parameter int THREADS = $(PFE_THREADS);' $@
endif

# Packages ahead of the modules in each folder
rtl_folder = $(sort $(wildcard $(1)/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

RTL_COMMON_FILES := $(or $(RTL_PACKAGE_COPY),$(RTL_PACKAGE)) \
  $(filter-out $(RTL_PACKAGE),$(call rtl_folder,rtl/common))
CLUSTER_RTL_FILES := $(RTL_COMMON_FILES) $(call rtl_folder,rtl/cluster)
TOP_RTL_FILES := $(CLUSTER_RTL_FILES) $(call rtl_folder,rtl/top)
RTL_FILES := $(TOP_RTL_FILES)
