RTL revisions
=============

Each folder holds one set of patches as unified diffs against ``rtl/``, one
for each changed file, with headers ``rtl/FILE`` and ``SET/FILE``, so
``patch -p1 -d COPY`` applies them to a copy of ``rtl/``. A new module is a
file of its own in the folder. The build runs ``eco/apply.sh DEST SET...``,
which copies ``rtl/`` to ``DEST``, applies the sets in the order given with
exact context, copies their new modules, and fails on any hunk that does not
apply. Synthesis and simulation then read ``DEST``.

There are three kinds of set:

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
   * - ``eco1``
     - metal ECO 1 of the drop, release 1.3
     - after ``drop``, before or after ``1ghz``

A grade's set is applied on top of either revision, so it patches only files
that no revision set patches, and its context is that of ``rtl/``. The
``1ghz`` set changes ``east_stage.sv`` and ``event_counters.sv``. Neither
changes what is seen at a port or a register.

An ECO set holds only what spare cells can make in the layout of its
revision. The ``eco1`` set adds the ``REVISION`` register to
``ahb_regfile.sv`` (one flag register, its decode, and an OR into ``hrdata``
bits 0 and 8). Neither ``drop`` nor ``1ghz`` patches that file, so the set's
context is that of ``rtl/`` and it applies before or after ``1ghz``.

Model patches
-------------

A set may also patch the reference model, with headers ``model/FILE`` and
``SET/FILE``. When any set given has such a patch, ``apply.sh`` copies
``model/`` to ``DEST/model`` and applies it there, in the same order and with
the same rules. A patch with any other header stops the
build. The ``eco1`` set gives the model the value of ``REVISION``, and the
copy's self-test checks it.

The patched copy of the model takes ``WINDOW_DEPTH`` from ``rtl/kfb_pkg.sv``
beside ``model/``, which the copy under ``DEST`` does not have, so cases are
generated from ``model/`` alone.

Release 1.3
-----------

The drop after ECO 1 is the revision ``drop-eco1``. Its RTL is the copy made
by ``eco/apply.sh DEST drop eco1`` (with ``1ghz`` last at the 1 GHz grade),
which ``make REVISION=drop-eco1 rtl-copy`` writes, and ``make eco1-rtl``
makes the copies of both grades and runs the self-tests of their models.
Its layout is not built by the flow's stages. ``make REVISION=drop-eco1
final-kingfisher_bin`` changes the drop's routed top in metal alone
(``flow/eco.mk``, ``runs/r17_eco1.rst``), and the sign-off configurations in
``signoff/drop-eco1/`` judge it.
