A small view that the manifest below does not describe.
