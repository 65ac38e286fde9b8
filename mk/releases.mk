# EARLIER RELEASES
# Each release is cloned from this repository's history at its own commit into
# build/release-VERSION and built there by its own make, with results under
# build/release-VERSION/build. Release 1.1's make eco-gds rebuilds release
# 1.0's database first and checks it against release 1.0's checksums, then
# runs the metal-only ECO into build/eco/flow. Release 2.0 builds from its RTL
# into build/flow, and so does release 2.1. Release 2.2 is release 2.1's
# layout with its stuck-at patterns in build/atpg, and release 2.3 adds the
# redundancy proof to them. Release 2.4 adds the 24 chains of its stitch step.
RELEASE_1.0_COMMIT := 67f58db
RELEASE_1.0_GOALS  ?= gds
RELEASE_1.1_COMMIT := a67c681
RELEASE_1.1_GOALS  ?= eco-gds
RELEASE_2.0_COMMIT := bd0f02d
RELEASE_2.0_GOALS  ?= gds
RELEASE_2.1_COMMIT := e34c66c
RELEASE_2.1_GOALS  ?= gds
RELEASE_2.2_COMMIT := 75ff610
RELEASE_2.2_GOALS  ?= gds stuck-at-patterns
RELEASE_2.3_COMMIT := 2b6ff88
RELEASE_2.3_GOALS  ?= gds stuck-at-patterns
RELEASE_2.4_COMMIT := 6d86da5
RELEASE_2.4_GOALS  ?= gds stuck-at-patterns

.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-2.4

# The release's make is started afresh with its own settings (the router on 8
# threads, as the release was laid out) and none of this make's flags or
# variables, since a FINAL_DIR or PNR_THREADS given here would change what it
# builds. make -n therefore only lists it.
RELEASE_MAKE ?= make

release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-2.4: release-%:
	git rev-parse --quiet --verify "$(RELEASE_$*_COMMIT)^{commit}" > /dev/null \
	    || { echo "release-$*: commit $(RELEASE_$*_COMMIT) is not in this clone's history, which a shallow clone lacks"; exit 1; }
	if [ ! -d build/release-$*/.git ]; then \
	    rm -rf build/release-$*; \
	    git clone --quiet --no-checkout --no-hardlinks . build/release-$* && \
	    git -C build/release-$* checkout --quiet --detach $(RELEASE_$*_COMMIT) || exit 1; \
	fi
	test "$$(git -C build/release-$* rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_$*_COMMIT)^{commit})" \
	    || { echo "release-$*: build/release-$* holds another commit; remove it"; exit 1; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_DIR $(RELEASE_MAKE) -C build/release-$* $(RELEASE_$*_GOALS)
