# Content stamps
#
# The build folder can outlive a checkout, and a fresh checkout gives every
# source a new date. A stage therefore depends on a stamp of its sources'
# content: $(call stamp,FILE,SOURCES) names FILE and defines its rule, which
# rewrites FILE only when the checksum of SOURCES changes.
stamp = $(1)$(eval $(call stamp_rule,$(1),$(2)))

define stamp_rule
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) | cut -d ' ' -f 1 > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

FORCE:
