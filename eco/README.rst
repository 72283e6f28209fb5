RTL revisions
=============

Each folder holds one revision of the RTL as unified diffs against ``rtl/``,
one for each changed file, with headers ``rtl/FILE`` and ``REVISION/FILE``, so
``patch -p1 -d COPY`` applies them to a copy of ``rtl/``. A new module is a
file of its own in the folder. The build runs ``eco/apply.sh REVISION DEST``,
which copies ``rtl/`` to ``DEST``, applies every diff with exact context and
copies the new modules, and fails on any hunk that does not apply.
Synthesis and simulation then read ``DEST``. ``drop`` is the final RTL drop.
