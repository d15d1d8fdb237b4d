Release 1.0 sources
===================

Release 1.1 is made as an ECO on release 1.0's routed layouts, which the
build rebuilds in ``build/start`` before the ECO. The partition's RTL is the
same in both releases. The top's RTL of release 1.0 differs only in
``cfg_regs``, which is kept here as it stands at tag ``v1.0``, and
``noatak_fex.files`` lists the top's sources of release 1.0 in order.

The whole of release 1.0, with its own sign-off, is built from its tag:
``git checkout v1.0`` and ``make signoff``.
