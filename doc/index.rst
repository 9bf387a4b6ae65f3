Dado-FHA
========

The documentation of Dado-FHA has four chapters:

* Specification (``specification.rst``)
* Interface (``interface.rst``)
* Integration notes (``integration.rst``)
* Design review (``design_review.rst``)
