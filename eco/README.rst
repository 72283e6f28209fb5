RTL revisions
=============

Each folder holds one set of patches as unified diffs against ``rtl/``, one
for each changed file, with headers ``rtl/FILE`` and ``SET/FILE``, so
``patch -p1 -d COPY`` applies them to a copy of ``rtl/``. A new module is a
file of its own in the folder. The build runs ``eco/apply.sh DEST SET...``,
which copies ``rtl/`` to ``DEST``, applies the sets in the order given with
exact context, copies their new modules, and fails on any hunk that does not
apply. Synthesis and simulation then read ``DEST``.

There are two kinds of set:

.. list-table::
   :header-rows: 1

   * - Set
     - Kind
     - Applied
   * - ``drop``
     - revision, the final RTL drop
     - first, for ``REVISION=drop``
   * - ``1ghz``
     - speed grade, 1 GHz
     - after the revision's set, for ``GRADE=1ghz``

A grade's set is applied on top of either revision, so it patches only files
that no revision set patches, and its context is that of ``rtl/``. The
``1ghz`` set changes ``east_stage.sv`` and ``event_counters.sv``. Neither
changes what is seen at a port or a register.

The ``drop`` set also sets ``RTL_REVISION`` in ``kfb_pkg.sv`` to 0x01, so
that ``REVISION`` tells the drop from the base.

A metal ECO set, such as release 1.3's ECO 1 was, holds only what spare
cells can make in the layout of its revision, and comes with a revision of
its own in ``ECO_REVISIONS`` (``Makefile``) and a script that changes the
routed top (``flow/eco.mk``). Release 1.4 has none.

Model patches
-------------

A set may also patch the reference model, with headers ``model/FILE`` and
``SET/FILE``. When any set given has such a patch, ``apply.sh`` copies
``model/`` to ``DEST/model`` and applies it there, in the same order and with
the same rules. A patch with any other header stops the
build. No set of release 1.4 patches the model, which gives ``REVISION`` for
both revisions itself.

The patched copy of the model takes ``WINDOW_DEPTH`` from ``rtl/kfb_pkg.sv``
beside ``model/``, which the copy under ``DEST`` does not have, so cases are
generated from ``model/`` alone.

Release 1.3
-----------

Release 1.3 is the drop of release 1.2 after metal ECO 1, which added
``REVISION``. Its set ``eco1``, its revision ``drop-eco1`` and its sign-off
configurations apply only to release 1.2's routed drop, which these sources
no longer build, so they left the head with release 1.4. The release notes
name the commit that rebuilds release 1.3 and the command.
