Metal-only ECO stages of releases 1.1 and 1.2
=============================================

These are the make includes, layout scripts and configurations of the
metal-only engineering changes of releases 1.1 and 1.2, with release 1.0's
and release 1.1's inputs that they read. Release 2.0 is a new layout from
the mainline RTL and needs none of them, so they stand outside the build and
CI. They are kept with the paths they had in the repository and run from the
repository's root at commit 0a2cd71, with the tool rules of that commit's
tools/ (or at the tags ``v1.1`` and ``v1.2`` for the releases themselves),
where ``make layout`` rebuilds release 1.0 in ``build/start``, release 1.1
in ``build/release-1.1`` and release 1.2 on top of it, and stops unless the
rebuilt databases have the checksums of ``runs/release-1.1.sha256`` and
``runs/release-1.2.sha256``.

